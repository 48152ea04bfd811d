source $::env(FLOW_DIR)/load.tcl
read_db $pnr_dir/5_cts.odb
source $flow_dir/session.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
free_scan_enable
set_wire_rc -clock -layer M5

# GLOBAL ROUTE
foreach {layer adjustment} $ROUTE_LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
# At the top a few gcells at the partitions' edges keep an overflow of one
# track that no further iteration removes; the detailed router has the real
# tracks there. Up to ROUTE_MAX_OVERFLOW such gcells are let through.
set congestion_options {}
if {$ROUTE_MAX_OVERFLOW > 0} {
  set congestion_options -allow_congestion
}
proc check_overflow {report} {
  set overflow [overflow_count $report]
  puts "Global route overflow: $overflow gcells, at most $::ROUTE_MAX_OVERFLOW let through"
  if {$overflow > $::ROUTE_MAX_OVERFLOW} {
    error "global routing left $overflow gcells over capacity"
  }
}
# The router writes the report only when some gcell is over capacity, so an
# earlier run's report must not be read as this one's.
file delete -force $report_dir/6_route.congestion.rpt
global_route -congestion_report_file $report_dir/6_route.congestion.rpt -verbose {*}$congestion_options
check_overflow $report_dir/6_route.congestion.rpt
estimate_parasitics -global_routing
set stage 6_global_route
source $flow_dir/clock_report.tcl

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
if {$ROUTE_REPAIR_SETUP} {
  repair_design
  repair_timing -setup -setup_margin $SETUP_MARGIN
}
if {$ROUTE_REPAIR_HOLD} {
  repair_timing -hold -hold_margin $HOLD_MARGIN
}
detailed_placement
file delete -force $report_dir/6_route.congestion.rpt
global_route -end_incremental -congestion_report_file $report_dir/6_route.congestion.rpt {*}$congestion_options
check_overflow $report_dir/6_route.congestion.rpt
estimate_parasitics -global_routing
set keep_parasitics 1
set stage 6_global_route_repaired
source $flow_dir/clock_report.tcl
source $flow_dir/report.tcl
check_routed_timing $ROUTE_MIN_SETUP_SLACK $ROUTE_MIN_HOLD_SLACK

source $flow_dir/spare_stubs.tcl

# WALLS OPEN
# A wall steers the global routes round a channel's end. The global router
# still takes a few wires through it as overflow where the way round is
# crowded, and each of them became a short with the wall (126 of the 137
# violations left in r17 trial x). The walls go before detailed routing,
# which then has the real tracks there for those few wires.
if {[info exists ROW_CHANNEL_WALL_LAYERS]} {
  set wall_min_height [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set walls_removed 0
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [lsearch -exact $ROW_CHANNEL_WALL_LAYERS [$layer getName]] < 0} {
      continue
    }
    if {[$box getDY] < $wall_min_height} {
      continue
    }
    odb::dbObstruction_destroy $obstruction
    incr walls_removed
  }
  puts "Wall obstructions removed: $walls_removed"
}

# DETAILED ROUTE
# ROUTE_END_ITER caps the router's iterations where a level would otherwise
# spend hours on its last violations; sign-off then counts what is left.
set iteration_options {}
if {[info exists ROUTE_END_ITER]} {
  set iteration_options [list -droute_end_iter $ROUTE_END_ITER]
}
detailed_route -output_drc $report_dir/6_route.drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER -verbose 1 {*}$iteration_options

# REPAIR ON ROUTED WIRES
# Extraction takes off what the global routes foretold, mostly hold at the
# fast corner; the layout tool's own step repairs and routes again. The tied
# pins of the spares join their nets only after it: joined before, the
# repair's routing left two of their vias 54 nm apart on one track.
run_hook routed_repair
join_tied_pins
finish_spare_stubs

# ANTENNAS
# The kit has no antenna rules, so the check is expected to find nothing.
set antenna_count [check_antennas -report_file $report_dir/6_route.antenna.rpt]
puts "Antenna violations: $antenna_count"

# FILLER
filler_placement $FILL_CELLS
global_connect
check_placement -verbose

write_db $pnr_dir/6_route.odb
write_def $pnr_dir/6_route.def
