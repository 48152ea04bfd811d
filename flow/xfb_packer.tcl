# FLOOR PLAN
# The column is as tall as the two slice rows and the channel between them.
set FLOORPLAN_STYLE column
set DIE_STEP_X 0.432
set DIE_STEP_Y 0.54
set CORE_UTILIZATION 50             ;# standard cells over the core, percent
set PLACEMENT_GROWTH 1.085          ;# spares and placement repair, as in the first run
set CORE_MARGIN 1.08
set COLUMN_HEIGHT 211.68              ;# two slice rows of 99.9 um and the 11.88 um row channel
set COLUMN_MIN_WIDTH 45.0
# The column is wire-bound: the die takes the least area of its goal, which
# leaves the cells at about 48% of the core at placement and 53% after routing.
set COLUMN_MIN_AREA 16520.0
set MACRO_HALO 1.08
set TAP_DISTANCE 25
set MACRO_MASTERS {}

# ROUTING
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M6
set ROUTE_LAYER_ADJUSTMENTS {}
set ROUTE_MAX_OVERFLOW 0
# The AXI ready paths into the AW and W registers' clock gates, whose clock
# pins lie high in the tree, came out 30.6 ps short on global routes on the
# 211.68 um column (r15) and 10.8 ps over after routed repair on a taller one.
set ROUTE_MIN_SETUP_SLACK -40       ;# ps on global routes, or detailed routing is not started
set ROUTE_MIN_HOLD_SLACK -5
set ROUTE_REPAIR_SETUP 1
set ROUTE_REPAIR_HOLD 1

# PINS
# AXI on the east edge in bit-slice order, the result bus and the rest on the
# foot. Result bits from PIN_WEST_FROM_BIT up would enter on the west edge
# beside their bit slices; with the upper half there, the top's packer
# channel carried 661 wires on 713 tracks and did not route (r17), while the
# foot had 3,800 tracks for 690 wires. The column is 78 um wide, so its own
# M3 and M5 take the upper bits up from the foot.
set PIN_LAYERS_VER {M3 M5}
set PIN_LAYERS_HOR {M4 M6}
set PIN_CONTROL_HEIGHT 16.0         ;# top of the east edge: AW and B channels
set PIN_WEST_FROM_BIT 32            ;# none on the west edge

# POWER
set PDN_PIN_LAYER M6
set PDN_M5_PITCH 5.4
set PDN_M6_PITCH 5.4

# PLACEMENT
set PLACE_DENSITY 0.60
set PLAN_BUFFERS 0

# SCAN
set SCAN_CHAINS {clk {0 1 2 3}}
set SCAN_SYNC_FIRST {}
set SCAN_ENABLE_TREE {BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R 20 12}   ;# leaf, branch, pins a leaf, buffers a branch
set SCAN_ENABLE_SETUP func            ;# timed at its functional budget too

# SPARES
set SPARE_SHARE 0.03                 ;# of the cells at global placement: the tree and hold repair add about a third
set SPARE_CLOCKS {clk}

# CLOCK TREE
set CTS_BUFFERS {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set CTS_MAX_SKEW 25                 ;# ps, leaves room inside the 30 ps port-register window
set CTS_MAX_SLEW 70                 ;# ps at the slow corner; the typical one stays under 60
# The AW and W output registers' clock gates take the raw AXI readies, and
# stood about 190 ps ahead of the mean arrival. One small buffer ahead of each
# gate's clock pin moves it about 20 ps later. Two met setup by 15 ps more but
# put the port registers 64.5 ps from the mean, past the port skew limit (r16).
set GATE_CLOCK_DELAY_PORTS {axi_awready axi_wready}
set GATE_CLOCK_DELAY_CELL BUFx2_ASAP7_75t_R
set GATE_CLOCK_DELAY_COUNT 1

# TIMING REPAIR
set SETUP_MARGIN 10                 ;# ps
set HOLD_MARGIN 10                  ;# ps: flat timing reads 4 to 6 ps less; at 20 every scan link is padded

# STEPPING B0
# Gates that change 1 taps, kept as synthesized
set KEEP_LOADS_OF {u_append.may_place}
set KEEP_DRIVERS_OF {u_append.ovf_pulse u_append.stopped_q*}

# STEPPING-B0 RESERVE
# Reported after routing; the bounds themselves are in the constraints.
set RESERVE_PS 250
set RESERVE_LOOP {
  u_append.beat* u_append.low* u_append.room* u_append.fits* u_append.stopped_q*
  u_append.may_issue* u_append.may_place*
}
set RESERVE_LOOP_FROM {u_config.receive* u_config.record_length*}
set RESERVE_DECISION {u_append.fits* u_append.stopped_q* u_append.may_place* u_config.receive*}

# FILL
set FILL_CELLS {
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
