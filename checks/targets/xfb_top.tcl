# FLOOR PLAN
set OUTLINE_RATIO 1.5               ;# width over height
set OUTLINE_TOLERANCE 2             ;# percent
set PARTITION_GAP 12.0              ;# um, between neighbouring partitions
set MACROS {xfb_slice 4 xfb_packer 1}
set ORIENTATIONS {xfb_slice R0 xfb_packer R0}

# PINS
set PIN_EDGES {
  {sw_* west}
  {wgd_* west}
  {clk west}
  {rst_n west}
  {axi_* east}
  {apb_* south}
  {scan_* south}
  {test_mode south}
  {pclk south}
  {presetn south}
}
set PIN_OTHERS none                 ;# every port in one of the groups above

# ROUTING
set ROUTING_LAYERS {M2 M7}

# SCAN
# Chains 0 to 19 pass through the partitions, four each.
set SCAN_CHAINS {clk 4 pclk 1}
set SCAN_PARTITION_CHAINS 20
set SCAN_LENGTH_SPREAD 10
set SYNC_FIRST_STAGE {(^|\.)stage1($|\$|\\\[)}
set SYNC_FIRST_STAGES 1             ;# least number of first stages found by name
set SPARE_FLOPS spare_*
