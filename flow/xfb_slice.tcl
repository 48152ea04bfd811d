# FLOOR PLAN
set FLOORPLAN_STYLE banks
set DIE_STEP_X 0.432                ;# sites and the M3 and M5 pitches
set DIE_STEP_Y 0.54
set CORE_UTILIZATION 52             ;# standard cells over core minus macros, percent
set PLACEMENT_GROWTH 1.13            ;# spares and placement repair, as in the first run
set CORE_MARGIN 1.08
set MACRO_HALO 1.08
set TAP_DISTANCE 25
set BANK_GAP 10.0                   ;# between facing pin edges: read registers and hold buffers
set BANK_BACK_GAP 1.08
set MACRO_MASTERS {fakeram7_64x256 fakeram_256x64 fakeram7_256x32}

# ROUTING
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M6

# PINS
set PIN_LAYERS_VER {M3 M5}
set PIN_LAYERS_HOR {M4}

# POWER
set PDN_PIN_LAYER M6
set PDN_M5_PITCH 5.4
set PDN_M6_PITCH 5.4

# PLACEMENT
set PLACE_DENSITY 0.62

# SCAN
set SCAN_CHAINS {clk {0 1 2 3}}
set SCAN_SYNC_FIRST {}

# SPARES
set SPARE_SHARE 0.02
set SPARE_CLOCKS {clk}
