source $::env(FLOW_DIR)/load.tcl
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set banks [lsort -dictionary [instances_of fakeram7_64x256]]
set first [$block findInst [lindex $banks 0]]
set second [$block findInst [lindex $banks 1]]
$second setPlacementStatus PLACED
set box [$first getBBox]
$second setLocation [expr {[$box xMin] + 2000}] [$box yMin]
$second setPlacementStatus FIRM
source $flow_dir/session.tcl
set stage damaged
source $flow_dir/stage_checks.tcl
