source $::env(FLOW_DIR)/load.tcl
read_db $::env(A0_DB)
source $flow_dir/session.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)

# STUBS
# The route stage's stubs laid on a routed copy of A0. The router then moves
# the wires that the stubs block and routes the tie nets again to the stubs
# of their pins, and leaves every other wire as it is.
source $flow_dir/spare_stubs.tcl
set iteration_options {}
if {[info exists ROUTE_END_ITER]} {
  set iteration_options [list -droute_end_iter $ROUTE_END_ITER]
}
detailed_route -output_drc $report_dir/stubs.drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER -verbose 1 {*}$iteration_options
join_tied_pins
finish_spare_stubs
puts "Antenna violations: [check_antennas -report_file $report_dir/stubs.antenna.rpt]"

# RESULTS
write_db $pnr_dir/final.odb
write_def $pnr_dir/final.def
write_verilog -remove_cells [concat $FILL_CELLS TAPCELL_ASAP7_75t_R] $pnr_dir/final.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/final.spef
