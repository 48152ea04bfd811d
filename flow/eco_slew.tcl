source $::env(FLOW_DIR)/load.tcl
read_db $pnr_dir/6_eco.odb
source $flow_dir/session.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
free_scan_enable
remove_fillers

# SLEW ON LONG WIRES
# Wires over the partitions cannot be buffered, and where M7 is crowded the
# router takes them round: after the routed repair of r21 g, 36 pins were
# over the slew limit, most behind 150 to 290 um of wire from a BUFx3 or
# BUFx4. The cell that drives each such net takes the strongest drive of its
# function and threshold voltage (for a buffer BUFx12f at most), and only the
# resized cells move. This is a session of its own: run in the ECO stage's
# session, the incremental global route of the resized cells' nets rerouted
# far more than those nets, and detailed routing ended at 2,450 violations
# (r21 h).
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/6_eco_slew_before.spef
foreach corner $corners {
  read_spef -corner $corner $pnr_dir/6_eco_slew_before.spef
}
proc slew_violators {file} {
  report_check_types -max_slew -violators > $file
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set pins {}
  foreach line $lines {
    if {[string match "*VIOLATED*" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  return $pins
}
proc strongest_drive {master} {
  if {![regexp {^([A-Za-z0-9]+)x([0-9]+)f?_ASAP7_75t_(R|L|SL)$} $master -> function drive vt]} {
    return ""
  }
  set best ""
  foreach lib_cell [get_lib_cells -quiet */${function}x*_ASAP7_75t_$vt] {
    set name [get_name $lib_cell]
    if {![regexp "^${function}x(\[0-9\]+)f?_ASAP7_75t_$vt\$" $name -> size]} {
      continue
    }
    if {$function eq "BUF" && $size > 12} {
      continue
    }
    if {$size > $drive} {
      set best $name
      set drive $size
    }
  }
  return $best
}
set resized {}
foreach pin_name [slew_violators $report_dir/6_eco_slew.rpt] {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    continue
  }
  if {[get_property $pin direction] eq "output"} {
    set driver $pin
  } else {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  }
  if {[llength $driver] != 1} {
    continue
  }
  set cell [get_cells -of_objects $driver]
  set name [get_full_name $cell]
  if {$name in $resized || [string match clkbuf* $name] || [string match eco_clock_delay* $name]} {
    continue
  }
  set stronger [strongest_drive [get_property $cell ref_name]]
  if {$stronger eq "" || [[[ord::get_db_block] findInst $name] isDoNotTouch]} {
    continue
  }
  replace_cell $name $stronger
  lappend resized $name
}
puts "Cells resized for slew: [llength $resized]"
if {[llength $resized] > 0} {
  set locked {}
  set moving [lmap name $resized {[ord::get_db_block] findInst $name}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moving} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $moving {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report_dir/6_eco_slew.drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
    -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
}

filler_placement $FILL_CELLS
global_connect
check_placement -verbose

write_db $pnr_dir/6_eco_slew.odb
write_def $pnr_dir/6_eco_slew.def
