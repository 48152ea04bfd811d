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
  set start [get_property $pin arrival_max_rise]
  set slack [block_setup_slack $instance]
  set start_slack $slack
  set count 0
  while {$count < $ECO_CLOCK_DELAY_LIMIT} {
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

# HOLD DELAYS
# The flow times the functional mode alone, where the resets are asynchronous
# and have no hold check. In scan shift they are driven from their ports, and
# these pins get delay cells ahead of them.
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
puts "Nets rerouted: $changed"
global_route -end_incremental
detailed_route -output_drc $report_dir/6_eco.drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER -verbose 1

# REPAIR ON ROUTED WIRES
# The same step as after the route stage, on extracted wires.
run_hook routed_repair

set antenna_count [check_antennas -report_file $report_dir/6_eco.antenna.rpt]
puts "Antenna violations: $antenna_count"

filler_placement $FILL_CELLS
global_connect
check_placement -verbose

write_db $pnr_dir/6_eco.odb
write_def $pnr_dir/6_eco.def
