source $::env(FLOW_DIR)/load.tcl
read_db $pnr_dir/6_route.odb
source $flow_dir/session.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
free_scan_enable

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/6_eco_before.spef
foreach corner $corners {
  read_spef -corner $corner $pnr_dir/6_eco_before.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Pins of every routed net, to find the nets that the edits change.
set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# SPARES STAY
# The spares carry vias and stubs drawn at their pins, which legalization
# does not move with them. In r21 g the ECO stage's buffers pushed three
# spares aside by up to 108 nm, and a tie stub shorted an output stub on M1.
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+_[0-9]+|tie_[0-9]+)$} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

source $flow_dir/stub_blockages.tcl
remove_fillers
global_route -start_incremental

# BLOCK CLOCK DELAYS
# The tree is balanced on estimated wires. On extracted ones the top's
# registers came 130 to 190 ps after the partitions' (r17 trial x), and
# inputs then reached a partition's registers late while its outputs had
# time to spare. Delay cells go ahead of each partition's clock pin, one at a
# time, while they raise the worst setup slack of the paths through its pins.
proc block_setup_slack {instance} {
  set pins [get_pins $instance/* -filter "direction != input || name != clk"]
  set path [lindex [find_timing_paths -path_delay max -through $pins -group_path_count 1] 0]
  return [get_property $path slack]
}
foreach instance [lsort [concat {*}[lmap lef $BLOCK_LEFS {instances_of [file rootname [file tail $lef]]}]]] {
  set pin [get_pins $instance/clk]
  set limit $ECO_CLOCK_DELAY_LIMIT
  if {[dict exists $ECO_CLOCK_DELAY_LIMITS $instance]} {
    set limit [dict get $ECO_CLOCK_DELAY_LIMITS $instance]
  }
  set start [get_property $pin arrival_max_rise]
  set slack [block_setup_slack $instance]
  set start_slack $slack
  set count 0
  while {$count < $limit} {
    set buffer [insert_buffer -buffer_cell $ECO_CLOCK_DELAY_CELL -load_pins $pin \
      -buffer_name eco_clock_delay -net_name eco_clock_delay]
    set new_slack [block_setup_slack $instance]
    if {$new_slack <= $slack} {
      remove_buffers [get_full_name $buffer]
      break
    }
    set_dont_touch $buffer
    set slack $new_slack
    incr count
  }
  puts [format "Clock delay cells ahead of %s: %d, pin arrival %.1f to %.1f ps, worst setup slack through its pins %.1f to %.1f ps" \
    $instance/clk $count $start [get_property $pin arrival_max_rise] $start_slack $slack]
}

# SPARE FLOP CLOCKS
# A spare flop on a leaf buffer of its own can hang high in the tree: two came
# 38 ps before every functional register of the top in r27 and set the fabric
# skew. Such a flop gets delay cells ahead of its clock pin until it is no
# earlier than the functional registers.
set spare_clock_pins {}
set functional_earliest {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || [get_property [get_cells -of_objects $pin] ref_name] in {xfb_slice xfb_packer}} {
    continue
  }
  if {[regexp {^spare_[0-9]+_[0-9]+/} [get_full_name $pin]]} {
    lappend spare_clock_pins $pin
  } elseif {$functional_earliest eq {} || $arrival < $functional_earliest} {
    set functional_earliest $arrival
  }
}
foreach pin $spare_clock_pins {
  set count 0
  while {[get_property $pin arrival_max_rise] < $functional_earliest && $count < 4} {
    set buffer [insert_buffer -buffer_cell $ECO_SPARE_CLOCK_CELL -load_pins $pin \
      -buffer_name eco_spare_clock -net_name eco_spare_clock]
    set_dont_touch $buffer
    incr count
  }
  if {$count > 0} {
    puts [format "Spare clock delay cells ahead of %s: %d, arrival now %.1f ps, functional registers from %.1f ps" \
      [get_full_name $pin] $count [get_property $pin arrival_max_rise] $functional_earliest]
  }
}

# HOLD DELAYS
# Delay cells ahead of pins whose early arrival the flow's hold repair does
# not see: the flow times the functional mode alone, where the resets are
# asynchronous and have no hold check, and a partition's timing view holds
# its inner hold checks but not the minimum input delay that the partition
# was built to.
foreach {pin count} $ECO_HOLD_DELAYS {
  for {set index 0} {$index < $count} {incr index} {
    set buffer [insert_buffer -buffer_cell $ECO_HOLD_DELAY_CELL -load_pins [get_pins $pin] \
      -buffer_name eco_hold_delay -net_name eco_hold_delay]
    set_dont_touch $buffer
  }
}

# HOLD BUFFERS ON OUTPUT PORTS
# Hold repair padded the partition's outputs for the earlier clock. Behind
# each output port, hold buffers are taken out while the path keeps its hold
# margin at the fast corner, each counted at its delay there.
set hold_buffers {}
foreach port [get_ports $ECO_PORTS_REPADDED] {
  if {[get_property $port direction] ne "output"} {
    continue
  }
  set path [lindex [find_timing_paths -to $port -path_delay min -corner fast] 0]
  if {$path eq ""} {
    continue
  }
  set spare [expr {[get_property $path slack] - $HOLD_MARGIN}]
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"]
  while {[llength $driver] == 1} {
    set cell [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $cell ref_name]]} {
      break
    }
    set input [get_pins -of_objects $cell -filter "direction == input"]
    if {[string match hold* [get_full_name $cell]]} {
      set delay [expr {[get_property $driver arrival_min_fall] - [get_property $input arrival_min_fall]}]
      if {$delay > $spare} {
        break
      }
      set spare [expr {$spare - $delay}]
      lappend hold_buffers [get_full_name $cell]
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  }
}
puts "Hold buffers taken out behind output ports: [llength $hold_buffers]"
if {[llength $hold_buffers] > 0} {
  remove_buffers {*}$hold_buffers
}

# REPAIR
# Only ends that miss are mended, so that the edits stay few. Sign-off's own
# extraction read hold up to 17 ps worse than the flow's at SS and found misses
# at TT, which the flow does not time (r21 c), so hold keeps ECO_HOLD_MARGIN.
# Slew is left to the routed repair below: repair_design here also buffered
# 4,959 nets over the partitions for sharper edges, which no limit asks for,
# and the detailed route that followed did not converge (r21 f).
run_hook eco_repair_options
repair_timing -hold -hold_margin $ECO_HOLD_MARGIN
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose

# SLOW EDGES
# Wires between the row channel and the strip cannot be buffered over the
# south slices, and where M7 is crowded the router takes them round. A
# buffer that drives a net over the slew limit is sized up in the space
# beside it, to the largest buffer that fits there, so that no other cell
# moves. In r21 a resized cell was legalized instead, moved 17 cells up to
# 11.3 um among the fixed ones, and detailed routing did not converge.
proc slew_violators {file} {
  report_check_types -max_slew -violators > $file
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set pins {}
  foreach line $lines {
    if {[string match "*VIOLATED*" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  return [lsort -unique $pins]
}

proc row_gap {inst} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set left {}
  set right {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax]} {
      set left [$row_box xMin]
      set right [$row_box xMax]
    }
  }
  if {$left eq {}} {
    return {}
  }
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    if {[$other_box xMax] <= [$box xMin]} {
      set left [expr {max($left, [$other_box xMax])}]
    } elseif {[$other_box xMin] >= [$box xMax]} {
      set right [expr {min($right, [$other_box xMin])}]
    }
  }
  return [list $left $right]
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set slew_sizes {BUFx12f BUFx10 BUFx8 BUFx6f BUFx5}
set reroute_nets {}
set resized 0
set violators [slew_violators $report_dir/6_eco.slew.rpt]
foreach pin_name $violators {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts "Slew: $pin_name kept, no single driver"
    continue
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
  set master [[$inst getMaster] getName]
  if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_(R|L|SL)$} $master -> vt] || [$inst isDoNotTouch]
      || [string match clkbuf* [$inst getName]] || [$inst getPlacementStatus] ni {PLACED SUGGESTED}} {
    puts "Slew: $pin_name kept, driven by [$inst getName] ($master)"
    continue
  }
  set gap [row_gap $inst]
  if {$gap eq {}} {
    puts "Slew: $pin_name kept, [$inst getName] stands in no row"
    continue
  }
  lassign $gap left right
  set box [$inst getBBox]
  set width [$box getDX]
  set sized 0
  foreach bigger $slew_sizes {
    set new_master [[ord::get_db] findMaster ${bigger}_ASAP7_75t_$vt]
    set new_width [$new_master getWidth]
    if {$new_width <= $width || $new_width > $right - $left} {
      continue
    }
    set x [expr {[$box xMin] - ($new_width - $width) / 2 / $site_width * $site_width}]
    set x [expr {min(max($x, $left), $right - $new_width)}]
    replace_cell [$inst getName] [$new_master getName]
    $inst setLocation $x [$box yMin]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        lappend reroute_nets [$iterm getNet]
      }
    }
    incr resized
    set sized 1
    puts "Slew: [$inst getName] $master to [$new_master getName] for $pin_name"
    break
  }
  if {!$sized} {
    puts [format "Slew: %s kept, %s (%s) has %.3f um free in its row" $pin_name [$inst getName] $master \
      [expr {($right - $left - $width) / 1000.0}]]
  }
}
puts "Slew: [llength $violators] pins over the limit, $resized drivers sized up in place"
check_placement -verbose

# LONG WAY ROUND
# Over the south slices the top has M7 alone, and where it is full the router
# takes a net round: in r22 the scan input of slice 0 ran 253 um between pins
# 110 um apart, and the slowest edges sat behind such nets. Nets on the
# paths that miss setup, and nets over the slew limit, that run more than
# half as long again as their pins' span are routed again first, held to
# their span and 10 um.
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  if {[llength $xs] < 2} {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

set late_pins {}
foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
  foreach point [get_property $path points] {
    lappend late_pins [get_property $point pin]
  }
}
set held_nets {}
foreach net [concat [get_nets -quiet -of_objects $late_pins] [get_nets -quiet -of_objects [get_pins -quiet $violators]]] {
  set dbnet [$block findNet [get_full_name $net]]
  if {$dbnet eq "NULL" || [$dbnet getWire] eq "NULL" || [$dbnet getSigType] ne "SIGNAL" || [$dbnet isDoNotTouch]} {
    continue
  }
  if {[string match clknet* [$dbnet getName]] || [dict exists $held_nets [$dbnet getName]]} {
    continue
  }
  set span [net_span $dbnet]
  set length [[$dbnet getWire] getLength]
  if {$span < 20000 || $length < 1.5 * $span} {
    continue
  }
  set limit [expr {1.2 * $span / 1000.0 + 10}]
  set_net_routing -max_length $limit $net
  dict set held_nets [$dbnet getName] $limit
  lappend reroute_nets $dbnet
  puts [format "Long way round: %s %.1f um between pins %.1f um apart, held to %.1f um" \
    [$dbnet getName] [expr {$length / 1000.0}] [expr {$span / 1000.0}] $limit]
}
puts "Long way round: [dict size $held_nets] nets routed again first"

# REROUTE
# The nets whose pins changed lose their wires and are routed again.
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $pins_before $name] && [$net getWire] ne "NULL"} {
    if {[dict get $pins_before $name] ne [net_pins $net]} {
      odb::dbWire_destroy [$net getWire]
      incr changed
    }
  }
}
foreach net [lsort -unique $reroute_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr changed
  }
}
puts "Nets rerouted: $changed"
global_route -end_incremental
block_laid_stubs
detailed_route -output_drc $report_dir/6_eco.drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER -verbose 1

# REPAIR ON ROUTED WIRES
# The same step as after the route stage, on extracted wires.
run_hook routed_repair

# SLOW EDGES ON ROUTED WIRES
# The routed repair buffers long nets on their estimated length, and in the
# crowded strip the router then takes many of them round: in r22 b nets of
# about 90 um between the write queue and slice 3's port registers ran 130
# to 180 um behind BUFx3 and BUFx4 drivers, and the routed repair's own
# BUFx12f drivers in the row channel ran 260 to 330 um down to the strip
# between pins 105 to 115 um apart. On extracted wires, the net of every pin
# within ECO_SLEW_NEAR of the limit is mended in one of two ways:
# - a buffer-driven net whose loads stand within 10 um of each other, that
#   runs at least 100 um and whose loads have ECO_SLEW_SPLIT_SLACK of setup
#   slack is split by a new buffer in a free gap of a row near the middle
#   between driver and loads, so that no other cell moves;
# - a register-driven net whose loads have that slack gets a buffer for all
#   its loads in a free gap near the register: in r26's trial a4 single-width
#   pair registers drove 70 to 80 um to a merge gate, a repeater and another
#   pair register's scan input, 20 to 45 ps over the limit, with 236 ps of
#   slack or more at every load;
# - else a net that runs ECO_SLEW_HOLD_RATIO times its pins' span is routed
#   again first, held to 1.2 times the span and 10 um (as above), clock
#   nets too.
# Where the loads have less slack, the new buffer's delay cost more than the
# sharper edge gained: with no slack bound a split path lost 31 ps (r24).
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/6_eco_routed.spef
foreach corner $corners {
  read_spef -corner $corner $pnr_dir/6_eco_routed.spef
}
set_max_transition [expr {$ECO_SLEW_LIMIT - $ECO_SLEW_NEAR}] [current_design]
set near_pins [slew_violators $report_dir/6_eco.slew_near.rpt]
set_max_transition $ECO_SLEW_LIMIT [current_design]

# Rows of the strip and the row channel, each with the spans that its cells
# take; a gap keeps a site free on each side.
set gap_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < $ECO_SLEW_ROWS_BELOW * 1000} {
    lappend gap_rows $row
  }
}
set taken [dict create]
proc take_rows {box} {
  global gap_rows taken
  foreach row $gap_rows {
    set row_box [$row getBBox]
    if {[$box yMax] > [$row_box yMin] && [$box yMin] < [$row_box yMax]
        && [$box xMax] > [$row_box xMin] && [$box xMin] < [$row_box xMax]} {
      dict lappend taken [$row getName] [list [$box xMin] [$box xMax]]
    }
  }
}
foreach inst [$block getInsts] {
  take_rows [$inst getBBox]
}
proc free_gap {x y width} {
  global gap_rows taken site_width ECO_SLEW_GAP_REACH
  set reach [expr {$ECO_SLEW_GAP_REACH * 1000}]
  set best {}
  set best_distance $reach
  foreach row $gap_rows {
    set row_box [$row getBBox]
    set dy [expr {abs([$row_box yMin] - $y)}]
    if {$dy > $reach} {
      continue
    }
    set spans [expr {[dict exists $taken [$row getName]] ? [dict get $taken [$row getName]] : {}}]
    set start [$row_box xMin]
    foreach span [concat [lsort -integer -index 0 $spans] [list [list [$row_box xMax] [$row_box xMax]]]] {
      lassign $span left right
      set low [expr {$start + $site_width}]
      set high [expr {$left - $site_width - $width}]
      if {$high >= $low} {
        set gx [expr {min(max($x - $width / 2, $low), $high)}]
        set gx [expr {[$row_box xMin] + (($gx - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
        set distance [expr {abs($gx + $width / 2 - $x) + $dy}]
        if {$gx <= $high && $distance < $best_distance} {
          set best_distance $distance
          set best [list $gx [$row_box yMin] [$row getOrient]]
        }
      }
      set start [expr {max($start, $right)}]
    }
  }
  return $best
}

global_route -start_incremental
set slew_nets {}

# STATIC NETS
# test_mode is a constant in both modes, so the repairs see no slew on the
# nets that carry it, while sign-off does. In r27 its INVx1 drove 179 um to
# three loads at 570 to 630 ps at SS. Each net of such a port's tree, through
# inverters and buffers, that is longer than ECO_STATIC_LENGTH gets a buffer
# beside its driver for all its loads.
set static_nets {}
foreach port $ECO_STATIC_PORTS {
  lappend static_nets [[$block findBTerm $port] getNet]
}
for {set index 0} {$index < [llength $static_nets]} {incr index} {
  foreach iterm [[lindex $static_nets $index] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(INV|BUF)x} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend static_nets [$output getNet]
        }
      }
    }
  }
}
foreach dbnet $static_nets {
  if {[$dbnet getWire] eq "NULL" || [[$dbnet getWire] getLength] < $ECO_STATIC_LENGTH * 1000} {
    continue
  }
  set loads {}
  set driver_xy {}
  foreach iterm [$dbnet getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_xy [[$iterm getInst] getOrigin]
    } else {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$dbnet getBTerms] {
    set box [$bterm getBBox]
    set driver_xy [list [$box xMin] [$box yMin]]
  }
  set master [[ord::get_db] findMaster $ECO_STATIC_CELL]
  set gap [free_gap {*}$driver_xy [$master getWidth]]
  if {$gap eq {}} {
    error "ECO: no free gap beside the driver of [$dbnet getName]"
  }
  lassign $gap gap_x gap_y orient
  set length [[$dbnet getWire] getLength]
  set buffer [insert_buffer -buffer_cell $ECO_STATIC_CELL -load_pins [get_pins $loads] \
    -buffer_name static_buffer -net_name static_buffer]
  set inst [$block findInst [get_full_name $buffer]]
  $inst setOrient $orient
  $inst setLocation $gap_x $gap_y
  $inst setPlacementStatus PLACED
  take_rows [$inst getBBox]
  lappend slew_nets $dbnet
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend slew_nets [$iterm getNet]
    }
  }
  puts [format "Static net %s (%.1f um, %d loads): %s at %.3f %.3f" [$dbnet getName] [expr {$length / 1000.0}] \
    [llength $loads] [$inst getName] [expr {$gap_x / 1000.0}] [expr {$gap_y / 1000.0}]]
}

set mended {}
set split 0
set held 0
foreach pin_name $near_pins {
  set dbnet [$block findNet [get_full_name [get_nets -of_objects [get_pins $pin_name]]]]
  if {$dbnet eq "NULL" || [$dbnet getWire] eq "NULL" || [$dbnet getSigType] ni {SIGNAL CLOCK}
      || [$dbnet isDoNotTouch] || [$dbnet getName] in $mended} {
    continue
  }
  lappend mended [$dbnet getName]
  set span [net_span $dbnet]
  set length [[$dbnet getWire] getLength]
  set slack [get_property [get_pins $pin_name] slack_max]
  set driver {}
  set loads {}
  foreach iterm [$dbnet getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set master [expr {$driver eq {} ? {} : [[$driver getInst] getMaster]}]
  set gap {}
  if {[$dbnet getSigType] eq "SIGNAL" && ![string match clknet* [$dbnet getName]]
      && $slack >= $ECO_SLEW_SPLIT_SLACK && $length >= 100000
      && [llength $loads] > 0 && [llength [$dbnet getBTerms]] == 0 && $master ne {}
      && [regexp {^BUFx[0-9]+f?_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]
      && [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= 10000} {
    lassign [[$driver getInst] getOrigin] driver_x driver_y
    set mid_x [expr {($driver_x + ([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2) / 2}]
    set mid_y [expr {($driver_y + ([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2) / 2}]
    set split_master [[ord::get_db] findMaster ${ECO_SLEW_SPLIT_CELL}_ASAP7_75t_$vt]
    set gap [free_gap $mid_x $mid_y [$split_master getWidth]]
  } elseif {[$dbnet getSigType] eq "SIGNAL" && $slack >= $ECO_SLEW_SPLIT_SLACK
      && [llength $loads] > 0 && [llength [$dbnet getBTerms]] == 0 && $master ne {}
      && [regexp {^(SDF|DFF)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)$} [$master getName] -> kind vt]} {
    lassign [[$driver getInst] getOrigin] driver_x driver_y
    set split_master [[ord::get_db] findMaster ${ECO_SLEW_SPLIT_CELL}_ASAP7_75t_$vt]
    set gap [free_gap $driver_x $driver_y [$split_master getWidth]]
  }
  if {$gap ne {}} {
    lassign $gap gap_x gap_y orient
    set load_pins [lmap iterm $loads {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    set buffer [insert_buffer -buffer_cell [$split_master getName] -load_pins $load_pins \
      -buffer_name slew_split -net_name slew_split]
    set inst [$block findInst [get_full_name $buffer]]
    $inst setOrient $orient
    $inst setLocation $gap_x $gap_y
    $inst setPlacementStatus PLACED
    take_rows [$inst getBBox]
    lappend slew_nets $dbnet
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        lappend slew_nets [$iterm getNet]
      }
    }
    incr split
    puts [format "Slow edge: %s (%.1f um between pins %.1f um apart, %.1f ps of slack) split by %s at %.3f %.3f" \
      $pin_name [expr {$length / 1000.0}] [expr {$span / 1000.0}] $slack [$inst getName] \
      [expr {$gap_x / 1000.0}] [expr {$gap_y / 1000.0}]]
  } elseif {$span >= 20000 && $length >= $ECO_SLEW_HOLD_RATIO * $span} {
    set limit [expr {1.2 * $span / 1000.0 + 10}]
    set_net_routing -max_length $limit [get_nets [$dbnet getName]]
    lappend slew_nets $dbnet
    incr held
    puts [format "Slow edge: %s (%.1f um between pins %.1f um apart) held to %.1f um" \
      $pin_name [expr {$length / 1000.0}] [expr {$span / 1000.0}] $limit]
  }
}
puts "Slow edges: [llength $near_pins] pins within $ECO_SLEW_NEAR ps of the limit, $split nets split, $held held"

# Two split buffers overlapped once (r27 b), so the placement is legalized
# where it fails its check, and the nets of every cell that moves are routed
# again.
if {[catch {check_placement -verbose}]} {
  set origins [dict create]
  foreach inst [$block getInsts] {
    dict set origins [$inst getName] [$inst getOrigin]
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict get $origins [$inst getName]] ne [$inst getOrigin]} {
      puts "Legalized: [$inst getName] from [dict get $origins [$inst getName]] to [$inst getOrigin]"
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
          lappend slew_nets [$iterm getNet]
        }
      }
    }
  }
  check_placement -verbose
}
foreach net [lsort -unique $slew_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/6_eco_slew.drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
open_stub_blockages

set antenna_count [check_antennas -report_file $report_dir/6_eco.antenna.rpt]
puts "Antenna violations: $antenna_count"

filler_placement $FILL_CELLS
global_connect
check_placement -verbose

write_db $pnr_dir/6_eco.odb
write_def $pnr_dir/6_eco.def
