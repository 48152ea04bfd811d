# CLOCK TREE AND CORNERS AFTER A STAGE
set report $report_dir/$stage.clock.rpt
set file [open $report w]
foreach corner $corners {
  set setup_tns 0.0
  set setup_worst ""
  foreach path_end [find_timing_paths -path_delay max -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set setup_tns [expr {$setup_tns + [get_property $path_end slack]}]
  }
  set setup_path [lindex [find_timing_paths -path_delay max -corner $corner] 0]
  set hold_path [lindex [find_timing_paths -path_delay min -corner $corner] 0]
  set hold_tns 0.0
  foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set hold_tns [expr {$hold_tns + [get_property $path_end slack]}]
  }
  puts $file [format "%-8s setup WNS %7.1f TNS %9.1f  hold WNS %7.1f TNS %9.1f" $corner \
    [get_property $setup_path slack] $setup_tns [get_property $hold_path slack] $hold_tns]
}
close $file

foreach corner $corners {
  tee -file $report -quiet -append [list report_clock_latency -corner $corner -digits 1]
  tee -file $report -quiet -append [list report_clock_skew -corner $corner -digits 1]
  tee -file $report -quiet -append [list report_clock_skew -hold -corner $corner -digits 1]
}

# Clock arrival at every register and SRAM clock pin, slow corner, late edge.
set arrivals {}
set sram_arrivals {}
foreach pin [get_pins -of_objects [all_registers] -filter "direction == input"] {
  if {![get_property $pin is_register_clock]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    continue
  }
  set inst [get_property $pin instance]
  if {[get_property $inst is_memory]} {
    lappend sram_arrivals [list [get_full_name $inst] $arrival]
  } else {
    lappend arrivals $arrival
  }
}
set file [open $report a]
if {[llength $arrivals] > 0} {
  set sum 0.0
  foreach value $arrivals {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / [llength $arrivals]}]
  set sorted [lsort -real $arrivals]
  puts $file [format "\nRegister clock arrival (late, all corners' worst): %d pins, min %.1f, mean %.1f, max %.1f ps" \
    [llength $arrivals] [lindex $sorted 0] $mean [lindex $sorted end]]
}
foreach item $sram_arrivals {
  puts $file [format "SRAM %s clock arrival %.1f ps" {*}$item]
}
close $file
