source $::env(FLOW_DIR)/load.tcl
read_db $pnr_dir/4_detail_place.odb
source $flow_dir/session.tcl

# CLOCK TREE
# The platform prices clock wires at 51 ohm/um; the tree is routed on M5 and
# M6 at about 19. The SRAM clock pins stay on the register tree as ordinary
# sinks, behind the root gate like the registers.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set cts_options {}
run_hook cts_options
clock_tree_synthesis -buf_list $CTS_BUFFERS {*}$cts_options
report_cts -out_file $report_dir/5_cts.tree.rpt
detailed_placement

# GATES HIGH IN THE TREE
# Clock gates whose enables come from the ports in GATE_CLOCK_DELAY_PORTS
# drive large register banks, so the tree reaches them far ahead of the mean
# arrival that those ports' budgets count from. Delay cells ahead of their
# clock pins move them later.
if {[info exists GATE_CLOCK_DELAY_PORTS]} {
  set delayed 0
  foreach pin [get_fanout -from [get_ports $GATE_CLOCK_DELAY_PORTS] -endpoints_only -flat] {
    set cell [get_cells -of_objects $pin]
    if {![string match ICG* [get_property $cell ref_name]] || [get_property $pin lib_pin_name] ne "ENA"} {
      continue
    }
    for {set index 0} {$index < $GATE_CLOCK_DELAY_COUNT} {incr index} {
      set buffer [insert_buffer -buffer_cell $GATE_CLOCK_DELAY_CELL -load_pins [get_pins [get_full_name $cell]/CLK] \
        -buffer_name gate_clock_delay -net_name gate_clock_delay]
      set_dont_touch $buffer
    }
    incr delayed
  }
  puts "Clock gates delayed: $delayed"
  detailed_placement
}

# CONSTRAINTS BEHIND THE TREE
# Port delays now count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
free_scan_enable

# SCAN ENABLE TREE
# The root gate's test enable stays on the port net, since its clock pin sits
# ahead of the tree.
rebuild_fanout_tree scan_en {*}$SCAN_ENABLE_TREE {u_clock_gate.u_icg}
detailed_placement
estimate_parasitics -placement

# REPAIR
# Hold is repaired at the slow and the fast corner together.
repair_design
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN
detailed_placement
check_placement -verbose

write_db $pnr_dir/5_cts.odb
write_def $pnr_dir/5_cts.def

set stage 5_cts
source $flow_dir/report.tcl
source $flow_dir/clock_report.tcl
