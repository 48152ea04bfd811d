# FLOOR PLAN
set UTILIZATION 52                  ;# standard cells over core minus macros, percent
set UTILIZATION_TOLERANCE 3
set MACROS {fakeram7_64x256 4 fakeram_256x64 1 fakeram7_256x32 1}
set BANK_COLUMNS {fakeram7_64x256}
set BAND_MACROS {fakeram_256x64 fakeram7_256x32}

# PINS
set PIN_EDGES {
  {* south}
}
set PIN_OTHERS none                 ;# every port in one of the groups above
set PIN_LAYERS_UNDER {fakeram7_64x256 M5}   ;# M3 is blocked under the banks
set PIN_SPREAD {south 90 4}         ;# least span in percent of the core's width, widest gap in mean steps

# ROUTING
set ROUTING_LAYERS {M2 M6}

# SCAN
set SCAN_CHAINS {clk 4}
set SCAN_LENGTH_SPREAD 10           ;# percent of the shortest chain on a clock
set SYNC_FIRST_STAGE {(^|\.)stage1($|\$|\\\[)}
set SYNC_FIRST_STAGES 0             ;# least number of first stages found by name
set SPARE_FLOPS spare_*
