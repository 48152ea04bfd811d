# ROUTED DESIGN CHECKS
set report $report_dir/6_final.checks.rpt
tee -file $report -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1}
tee -file $report -quiet -append {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}

set file [open $report a]
set spare_free 0
set spare_fixed 0
set spare_flops_clocked 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  if {[$inst isDoNotTouch]} {
    incr spare_fixed
  } else {
    incr spare_free
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net ne "NULL" && [clock_port $clock_net] eq "clk"} {
      incr spare_flops_clocked
    }
  }
}
puts $file "Spares: $spare_fixed dont_touch gates and ties, $spare_free free flops, $spare_flops_clocked of them on the clk tree"
close $file

# STEPPING-B0 RESERVE
# The loop's bounds take the reserve off the period, so a bounded path's slack
# to the clock is its slack to the bound plus the reserve. Other paths into the
# loop registers are timed against the clock alone.
proc worst_path_line {label paths offset} {
  set path [lindex $paths 0]
  if {$path eq ""} {
    return "$label: no path"
  }
  return [format "%s: %.1f ps to the clock at the slow corner, from %s to %s" $label \
    [expr {[get_property $path slack] + $offset}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

if {[info exists RESERVE_LOOP]} {
  set loop [get_cells $RESERVE_LOOP]
  set bounded_from [get_cells [concat $RESERVE_LOOP $RESERVE_LOOP_FROM]]
  set bounded_names [lmap cell $bounded_from {get_full_name $cell}]
  set others {}
  foreach cell [all_registers -cells] {
    if {[get_full_name $cell] ni $bounded_names} {
      lappend others $cell
    }
  }
  set file [open $report a]
  puts $file [worst_path_line "Loop, bounded paths" \
    [find_timing_paths -path_delay max -corner slow -from $bounded_from -to $loop] $RESERVE_PS]
  puts $file [worst_path_line "Loop, paths from other registers" \
    [find_timing_paths -path_delay max -corner slow -from $others -to $loop] 0]
  puts $file [worst_path_line "Loop, paths from inputs" \
    [find_timing_paths -path_delay max -corner slow -from [all_inputs] -to $loop] 0]
  puts $file [worst_path_line "Fit decision to every register" \
    [find_timing_paths -path_delay max -corner slow -from [get_cells $RESERVE_DECISION] -to [all_registers]] $RESERVE_PS]
  close $file
}
