# FLOOR PLAN
set UTILIZATION 50
set UTILIZATION_TOLERANCE 3
set MACROS {}

# PINS
# The whole result bus enters at the foot (the revision of the design
# review's R9 in r17: split between the west edge and the foot, it overfilled
# the top's packer channel); the other ports go where the flow puts them.
set PIN_EDGES {
  {axi_* east}
  {res_* south}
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
