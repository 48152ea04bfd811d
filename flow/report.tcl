# TIMING AND UTILIZATION AFTER A STAGE
# Stages on routes have estimated or extracted their parasitics already.
if {![info exists keep_parasitics]} {
  estimate_parasitics -placement
}
set report $report_dir/$stage.rpt
tee -file $report -quiet {report_worst_slack -max -digits 1}
tee -file $report -quiet -append {report_tns -max -digits 1}

# Ten worst endpoints over every path group, then their paths.
set worst [lrange [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] 0 9]
set file [open $report a]
puts $file "\nTen worst endpoints (setup)"
foreach path_end $worst {
  puts $file [format "%8.1f  %s  (from %s)" [get_property $path_end slack] \
    [get_full_name [get_property $path_end endpoint]] [get_full_name [get_property $path_end startpoint]]]
}
close $file
set endpoints {}
foreach path_end $worst {
  lappend endpoints [get_property $path_end endpoint]
}
tee -file $report -quiet -append [list report_checks -path_delay max -to $endpoints -group_path_count 10 \
  -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1]
tee -file $report -quiet -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report -quiet -append {report_design_area}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[string match FILLER* [$master getName]]} {
    continue
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set line [format "Utilization: %d cells, %.1f um2 of standard cells, %.1f um2 of taps, %.1f um2 of macros, core %.1f um2; cells %.1f%% of the core minus macros" \
  $cells $cell_area $tap_area $macro_area $core_area [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
puts $line
set file [open $report a]
puts $file $line
close $file

# CELLS BY KIND
# By the names that synthesis, the spare step and each repair give them.
set kinds {
  spares {spare*}
  hold {hold* eco_hold_delay*}
  clock {clkbuf* eco_clock_delay*}
  placement {load_slew* max_length* max_cap* max_fanout* rebuffer* input* output* wire* split* gain*}
  scan_enable {scan_*}
}
set counts [dict create logic 0 flops 0 spares 0 hold 0 clock 0 placement 0 scan_enable 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $master_name] || [string match FILLER* $master_name]} {
    continue
  }
  set kind logic
  foreach {name patterns} $kinds {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set kind $name
        break
      }
    }
    if {$kind ne "logic"} {
      break
    }
  }
  if {$kind eq "logic" && [string match SDF* $master_name]} {
    set kind flops
  }
  dict incr counts $kind
}
set line [format "Cells by kind: %d logic, %d scan flops, %d spares, %d placement buffers, %d scan-enable buffers, %d clock buffers, %d hold buffers" \
  [dict get $counts logic] [dict get $counts flops] [dict get $counts spares] [dict get $counts placement] \
  [dict get $counts scan_enable] [dict get $counts clock] [dict get $counts hold]]
puts $line
set file [open $report a]
puts $file $line
close $file
