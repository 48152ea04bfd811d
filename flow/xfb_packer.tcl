# FLOOR PLAN
# The column is as tall as the two slice rows and the channel between them.
set FLOORPLAN_STYLE column
set DIE_STEP_X 0.432
set DIE_STEP_Y 0.54
set CORE_UTILIZATION 50             ;# standard cells over the core, percent
set PLACEMENT_GROWTH 1.085          ;# spares and placement repair, as in the first run
set CORE_MARGIN 1.08
set COLUMN_HEIGHT 198.72
set COLUMN_MIN_WIDTH 45.0
set MACRO_HALO 1.08
set TAP_DISTANCE 25
set MACRO_MASTERS {}

# ROUTING
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M6

# PINS
# AXI on the east edge in bit-slice order, the upper half of the result bus
# on the west edge beside the same slices, the rest on the foot.
set PIN_LAYERS_VER {M3 M5}
set PIN_LAYERS_HOR {M4 M6}
set PIN_CONTROL_HEIGHT 16.0         ;# top of the east edge: AW and B channels
set PIN_WEST_FROM_BIT 16

# POWER
set PDN_PIN_LAYER M6
set PDN_M5_PITCH 5.4
set PDN_M6_PITCH 5.4

# PLACEMENT
set PLACE_DENSITY 0.60

# SCAN
set SCAN_CHAINS {clk {0 1 2 3}}
set SCAN_SYNC_FIRST {}

# SPARES
set SPARE_SHARE 0.02
set SPARE_CLOCKS {clk}
