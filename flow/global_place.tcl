source $::env(FLOW_DIR)/load.tcl
read_db $pnr_dir/2_pdn.odb
source $flow_dir/session.tcl

if {$FLOORPLAN_STYLE eq "top"} {
  source $flow_dir/top_channels.tcl
}
global_placement -timing_driven -routability_driven -density $PLACE_DENSITY
# The moved registers stay where they were put while the logic between them
# is placed again with the channels open.
if {$FLOORPLAN_STYLE eq "top"} {
  set moved [concat [move_input_registers] [move_pair_registers]]
  if {[info exists QUEUE_REGISTERS]} {
    lappend moved {*}[move_queue_registers]
  }
  open_channels
  foreach inst $moved {
    $inst setPlacementStatus FIRM
  }
  global_placement -incremental -timing_driven -routability_driven -density $PLACE_DENSITY
  foreach inst $moved {
    $inst setPlacementStatus PLACED
  }
}

source $flow_dir/spares.tcl
source $flow_dir/scan_stitch.tcl

set stage 3_global_place
source $flow_dir/stage_checks.tcl

write_db $pnr_dir/3_global_place.odb
write_def $pnr_dir/3_global_place.def
write_verilog $pnr_dir/3_global_place.v

set stage 3_global_place
source $flow_dir/report.tcl
