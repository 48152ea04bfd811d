source $::env(FLOW_DIR)/load.tcl
read_db $pnr_dir/3_global_place.odb
source $flow_dir/session.tcl

estimate_parasitics -placement
buffer_ports
repair_design
# Setup only: hold is repaired behind the clock tree.
repair_timing -setup -skip_last_gasp

detailed_placement
optimize_mirroring
improve_placement
check_placement -verbose

write_db $pnr_dir/4_detail_place.odb
write_def $pnr_dir/4_detail_place.def
if {$FLOORPLAN_STYLE ne "top"} {
  write_abstract_lef -bloat_occupied_layers $pnr_dir/$level.lef
}

set stage 4_detail_place
source $flow_dir/report.tcl
