# FLOOR PLAN
set UTILIZATION 50
set UTILIZATION_TOLERANCE 3
set MACROS {}

# PINS
# The result bus is split between the west edge and the foot; the other
# ports go where the flow puts them.
set PIN_EDGES {
  {axi_* east}
  {res_* {west south} each}
  {scan_* south}
}
set PIN_OTHERS any

# ROUTING
set ROUTING_LAYERS {M2 M6}

# SCAN
set SCAN_CHAINS {clk 4}
set SCAN_LENGTH_SPREAD 10
set SYNC_FIRST_STAGE {(^|\.)stage1($|\$|\\\[)}
set SYNC_FIRST_STAGES 0             ;# least number of first stages found by name
set SPARE_FLOPS spare_*
