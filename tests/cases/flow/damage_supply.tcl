source $::env(FLOW_DIR)/load.tcl
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm disconnect
      }
    }
    break
  }
}
source $flow_dir/session.tcl
set stage damaged
source $flow_dir/stage_checks.tcl
