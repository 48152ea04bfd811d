# The abstract of a database that a later step changed, written as the final
# stage writes it.
source $::env(FLOW_DIR)/load.tcl
read_db $pnr_dir/final.odb
write_abstract_lef -bloat_occupied_layers $pnr_dir/$level.lef
