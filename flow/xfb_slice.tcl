# FLOOR PLAN
set FLOORPLAN_STYLE band
set DIE_STEP_X 0.432                ;# sites and the M3 and M5 pitches
set DIE_STEP_Y 0.54
set CORE_UTILIZATION 52             ;# standard cells over core minus macros, percent
set PLACEMENT_GROWTH 1.13            ;# spares and placement repair, as in the first run
set CORE_MARGIN 1.08
set MACRO_HALO 1.08
set TAP_DISTANCE 25
set BANK_GAP 8.0                    ;# least channel between a bank column and the band's SRAMs: read registers and hold buffers
set BANK_BACK_GAP 1.08
set BANK_STACK_GAP 0.96             ;# M4 room between the lower bank's top pin and the upper bank
set PIN_STRIP 2.7                   ;# five rows under the banks: the south pins' registers and their way into the band
set MACRO_MASTERS {fakeram7_64x256 fakeram_256x64 fakeram7_256x32}

# ROUTING
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M6
set ROUTE_LAYER_ADJUSTMENTS {}
set ROUTE_MAX_OVERFLOW 0
set ROUTE_MIN_SETUP_SLACK -20       ;# ps on global routes, or detailed routing is not started
set ROUTE_MIN_HOLD_SLACK -5
set ROUTE_REPAIR_SETUP 1
set ROUTE_REPAIR_HOLD 1

# PINS
set PIN_LAYERS_VER {M3 M5}
set PIN_LAYERS_HOR {M4}

# POWER
set PDN_PIN_LAYER M6
set PDN_M5_PITCH 5.4
set PDN_M6_PITCH 5.4

# PLACEMENT
set PLACE_DENSITY 0.62
set PLAN_BUFFERS 0

# SCAN
set SCAN_CHAINS {clk {0 1 2 3}}
set SCAN_SYNC_FIRST {}
set SCAN_ENABLE_TREE {BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R 20 12}   ;# leaf, branch, pins a leaf, buffers a branch
set SCAN_ENABLE_SETUP func            ;# timed at its functional budget too

# SPARES
set SPARE_SHARE 0.03                 ;# of the cells at global placement: the tree and hold repair add about a third
set SPARE_CLOCKS {clk}
set SPARE_SITES cells                ;# the channels beside the band's SRAMs take their share

# CLOCK TREE
set CTS_BUFFERS {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set CTS_MAX_SKEW 25                 ;# ps, leaves room inside the 30 ps port-register window
set CTS_MAX_SLEW 70                 ;# ps at the slow corner; the typical one stays under 60

# TIMING REPAIR
set SETUP_MARGIN 10                 ;# ps
set HOLD_MARGIN 20                  ;# ps, for the flat timing of the unit

# FILL
set FILL_CELLS {
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
