# FLOOR PLAN
# Slices 0 and 1 on the north row, 2 and 3 below, the packer as the east
# column. The top's own logic sits in a strip along the south edge and in a
# column along the west edge. The write data run along the strip and come up
# over the south slices on M7 to the north slices' registers.
set FLOORPLAN_STYLE top
set DIE_STEP_X 0.432
set DIE_STEP_Y 0.54
set OUTLINE_RATIO 1.5               ;# width over height
set CORE_MARGIN 2.16
set STRIP_HEIGHT 31.0               ;# the result bus runs east in it to the packer's foot, one wire a bit (r26)
set WEST_COLUMN_MIN 15.0
set SLICE_GAP 2.16                  ;# between slice columns: no rows, no top wires
set ROW_CHANNEL 11.88               ;# between slice rows: registers beside the north pair
set PACKER_CHANNEL 11.664           ;# west of the packer
set ROW_CHANNEL_WALL 1.0            ;# um of horizontal layers closed at the row channel's ends
set ROW_CHANNEL_WALL_ENDS {west}
set ROW_CHANNEL_WALL_LAYERS {M2 M4 M6}
set SELECT_PAIR_REGISTERS {u_select\.pair_data}   ;# name pattern, indexed by pair and bit
set SELECT_RESULT_REGISTERS {u_select\.res_data}   ;# name pattern: the packer's input register of each result bit
set SELECT_RESULT_DROP 10.0         ;# um below the east pair's register: the rows under the pins were full (r26)
set QUEUE_REGISTERS {u_ingress\.u_write_queue\.(entry_data|entry_ahead|stored)}   ;# name pattern
set QUEUE_BOX {80.0 10.0}          ;# um, width and height: 15 um of the strip stay free below it (r26)
set QUEUE_BOX_GAP 6.0              ;# um below the slices, clear of the pair registers
set EAST_GAP 3.024                  ;# packer to the die's east edge: AXI wires on M4 and M6
set MACRO_HALO 1.08
set TAP_DISTANCE 25
set MACRO_MASTERS {}
set SLICE_ORDER {u_slice0 u_slice1 u_slice2 u_slice3}

# ROUTING
# Over the partitions the top has M7 alone; M8 and M9 carry the grid.
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7

# PINS
set PIN_LAYERS_VER {M3 M5}
set PIN_LAYERS_HOR {M4 M6}

# POWER
# Sign-off's drop analysis draws each partition pin's current from the middle
# of the pin, and the slices' M6 pins are 0.288 um straps across the whole
# slice: with M7 straps 3.5 and 7.3 um away from that middle, 17 of the 22 mV
# of r12's drop lay on those pins. A VDD strap over the middle of each slice
# column and a VSS strap beside it take that current straight up. M8 and M9
# are at the deck's widest (2 um) already, so their straps come three and
# two and a half times as often; M9's pitch divides the bump pitch.
set PDN_PIN_LAYER M9
set PDN_M5_PITCH 5.4
set PDN_M6_PITCH 5.4
set PDN_M7_PITCH 10.8               ;# about; it divides the distance between the slice columns' middles
set PDN_M7_WIDTH 0.544              ;# the widest in the kit's width table
set PDN_M7_SPACING 0.096
set PDN_M8_PITCH 6.4                ;# one VDD and one VSS strap, 1.2 um apart
set PDN_M8_WIDTH 2.0
set PDN_M9_PITCH 8.0
set PDN_M9_WIDTH 2.0
set BUMP_PITCH 40.0                 ;# each rail's feeds along its M9 straps
set BUMP_PAD 16.0

# PLACEMENT
set PLACE_DENSITY 0.50
set PLAN_BUFFERS 1                  ;# buffer every net anew after global placement

# SCAN
set SCAN_CHAINS {clk {20 21 22 23} pclk {24}}
set SCAN_SYNC_FIRST {*stage1*}

# SPARES
set SPARE_SHARE 0.045            ;# of the logic cells at global placement: repair doubled the count in r11
set SPARE_CLOCKS {clk pclk}
set SCAN_ENABLE_TREE {BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R 20 12}   ;# leaf, branch, pins a leaf, buffers a branch
set SCAN_ENABLE_SETUP shift           ;# timed for setup in shift mode only

# CLOCK TREE
# The partitions' clock pins are sinks whose insertion delay comes from their
# timing views, so the tree reaches them early by that much.
set CTS_BUFFERS {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set CTS_MAX_SKEW 30                 ;# ps, inside the 100 ps across the hierarchy
set CTS_MAX_SLEW 70                 ;# ps at the slow corner
# A stage that ran 137 um on one wire came 73 ps before the ports' reference at
# SS and 95 ps after it at FF, since wire delay falls less from SS to FF than
# cell delay, and hold repair then padded input paths that missed setup at SS
# (r26, trial a2). At 60 um the tree grew by 200 ps and its derates took the
# AXI paths' margin (trial a3).
set CTS_BUFFER_DISTANCE 100         ;# um on one wire
# The tree spans the die: on M2 to M4 its long nets added up to 190 ps a
# level after global routing, against the M5 wires that the tree was built for.
set CLOCK_ROUTING_LAYERS M5-M7

# TIMING REPAIR
set SETUP_MARGIN 10                 ;# ps
set HOLD_MARGIN 20                  ;# ps

# GLOBAL ROUTE
set ROUTE_LAYER_ADJUSTMENTS {}
# Global routes put the top's register clock arrivals 130 to 400 ps later than
# the tree's own estimate (mean 662 against 870 ps, r17): over the partitions
# the clock wires have M7 alone, and the tree was built as if they ran
# straight. Repair on those estimates added 19,283 buffers and 6,629 hold
# buffers and took the overflow from 61 to 865 gcells. The top repairs
# behind the tree and on extracted wires after detailed routing instead.
set ROUTE_REPAIR_SETUP 0
set ROUTE_REPAIR_HOLD 0
# With the 31 um strip, about 100 gcells stay over by a track or so, at the
# row channel's west wall (r26; 151 with r17's 45 um strip).
set ROUTE_MAX_OVERFLOW 200             ;# gcells at partition edges, left to the detailed router
# Global routes read the top's clock 130 to 400 ps later than the tree does
# and two runs of one floor plan, at 6 and 8 threads, read -205 and -500 ps
# of setup and -69 and -182 ps of hold on them (r17). They stop only a run that
# is far off; repair and the verdict come from extracted wires.
set ROUTE_MIN_SETUP_SLACK -700      ;# ps on global routes, or detailed routing is not started
set ROUTE_MIN_HOLD_SLACK -300
# The first pass left about 2,300 violations after eight iterations and 53
# minutes, most of them shorts on M7 over the south slices (r11).
set ROUTE_END_ITER 6

# ROUTED ECO
# Delay cells ahead of a partition's clock pin, added while they raise the
# worst setup slack through its pins.
set ECO_CLOCK_DELAY_LIMIT 12
set ECO_CLOCK_DELAY_CELL BUFx4_ASAP7_75t_R   ;# a BUFx2 left 108 ps of slew at a slice's clock pin
# The packer's registers are the latest of the fabric clock (up to 765 ps at SS
# against the top's earliest 698 ps in r27), so a delay ahead of its clock pin
# breaks the 100 ps skew limit and the packer's minimum input delays.
set ECO_CLOCK_DELAY_LIMITS {u_packer 0}
set ECO_SPARE_CLOCK_CELL BUFx2_ASAP7_75t_R
set ECO_PORTS_REPADDED {axi_*}
set ECO_HOLD_MARGIN 10              ;# ps
# In scan shift presetn reaches the first stage of its synchronizer 8.5 ps
# too early at FF (r12). Three packer inputs reach its first cells 12.9 to
# 14.2 ps after its mean clock arrival at FF, against its minimum input delay
# of 25 ps (r27); two cells add about 20 ps there and take about 50 ps of the
# 206 to 265 ps of setup slack that these pins have at SS.
set ECO_HOLD_DELAYS {
  {u_reset_apb.stage1$_DFF_P_/D} 2
  u_packer/cmd_restart 2
  u_packer/cmd_stop 2
  u_packer/res_valid 2
}
set ECO_HOLD_DELAY_CELL BUFx2_ASAP7_75t_R
# Slow edges on routed wires (r24): pins within ECO_SLEW_NEAR of the limit,
# which is the libraries' default maximum transition and sign-off's limit.
# The flow's extraction read slews 15 to 30 ps above sign-off's on the data
# nets of r22 b, but under 300 ps on a pin that sign-off read at 321.4 ps
# in r27, and 286.0 ps on one that it read at 321.3 ps in r28's first trial.
set ECO_SLEW_LIMIT 320              ;# ps
set ECO_SLEW_NEAR 40                ;# ps
set ECO_SLEW_SPLIT_CELL BUFx4
set ECO_SLEW_SPLIT_SLACK 40         ;# ps of setup slack at the loads
set ECO_SLEW_GAP_REACH 30           ;# um from the middle to a free gap
set ECO_SLEW_ROWS_BELOW 70          ;# um: the strip and the row channel
set ECO_SLEW_HOLD_RATIO 1.5
set ECO_STATIC_PORTS {test_mode}     ;# constant in both modes
set ECO_STATIC_LENGTH 100          ;# um
set ECO_STATIC_CELL BUFx6f_ASAP7_75t_R

# FILL
set FILL_CELLS {
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
