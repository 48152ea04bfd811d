# TIMING VIEW OF ONE CORNER
# A session holds one corner only, or the view would take the slow corner's
# clock-to-output. The constraints are read once, with the view's flag set
# before that read, so that they leave the input drivers out: the chip's own
# drivers would otherwise be counted into every input arc.
source $::env(FLOW_DIR)/load.tcl
read_db $pnr_dir/final.odb
set ::clock_tree_built 1
set ::timing_view 1
source $flow_dir/session.tcl
read_spef $pnr_dir/final.spef

set corner [lindex $corners 0]
write_timing_model -library_name ${level}_$corner -cell_name $level $pnr_dir/${level}_$corner.lib
report_clock_latency -digits 1
