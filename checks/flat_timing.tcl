# Flat timing and clock skew of the whole unit across the partition boundaries.

# SETTINGS
proc setting {name {default ""}} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}

set corner [setting FLAT_CORNER slow]
set mode [setting FLAT_MODE func]
set checks [setting FLAT_CHECKS "timing skew"]
set sdc_file [setting FLAT_SDC constraints/xfb_top.sdc]
set partition_sdcs [dict create xfb_slice [setting FLAT_SLICE_SDC constraints/xfb_slice.sdc] \
  xfb_packer [setting FLAT_PACKER_SDC constraints/xfb_packer.sdc]]
set skew_limit [setting FLAT_SKEW_LIMIT 100]
set annotated_min [setting FLAT_ANNOTATED_MIN 99]
set path_count [setting FLAT_PATH_COUNT 10]
set lib_dir [setting PLATFORM_DIR]/lib/NLDM
set partitions {u_slice0 xfb_slice u_slice1 xfb_slice u_slice2 xfb_slice u_slice3 xfb_slice u_packer xfb_packer}
set corner_tag {slow SS fast FF}

# RESULTS
set judged 0
set failed 0
proc judge {passed item text rule} {
  incr ::judged
  if {$passed} {
    puts "PASS $item: $text vs $rule"
  } else {
    incr ::failed
    puts "FAIL $item: $text vs $rule"
  }
}

proc summary {} {
  if {$::failed} {
    puts "FAIL: $::judged items, $::failed failed"
    exit 1
  }
  puts "PASS: $::judged items, 0 failed"
  exit 0
}

# Every item still owed fails when the run stops early.
set owed {}
if {"timing" in $checks} { lappend owed "clock reach" setup hold "input budgets" }
if {"skew" in $checks} { lappend owed skew }
set skew_rule "at most $skew_limit ps between any two clk register or SRAM clock pins, late arrival"
set rules [dict create \
  "clock reach" "every register and SRAM clock pin reached by its clock" \
  setup "slack >= 0 ps at SS with 5% OCV" \
  hold "slack >= 0 ps at SS and FF with 5% OCV" \
  "input budgets" "every partition input reaches its first cells no earlier after the partition's mean clock arrival than its minimum input delay" \
  skew $skew_rule]

proc stop {item text rule} {
  judge 0 $item "cannot measure ($text)" $rule
  foreach left $::owed {
    if {$left eq $item} continue
    judge 0 $left "cannot measure (the run stopped at $item)" [dict get $::rules $left]
  }
  summary
}

proc owed_done {item} {
  set ::owed [lsearch -all -inline -not -exact $::owed $item]
}

proc ps {value} { format %.1f $value }

if {$corner ni [dict keys $corner_tag]} { stop corner "unknown corner '$corner'" "slow or fast" }
if {$mode ni {func shift}} { stop mode "unknown mode '$mode'" "func or shift" }
set tag [dict get $corner_tag $corner]
puts "Flat timing of xfb_top, mode $mode, corner $corner ($tag)"

# INPUT FILES
set netlists [list [setting FLAT_TOP_NETLIST] [setting FLAT_SLICE_NETLIST] [setting FLAT_PACKER_NETLIST]]
set top_spef [setting FLAT_TOP_SPEF]
set skip_top_spef [expr {[setting FLAT_SKIP_TOP_SPEF 0] eq "1"}]
set spefs [dict create xfb_slice [setting FLAT_SLICE_SPEF] xfb_packer [setting FLAT_PACKER_SPEF]]
if {!$skip_top_spef} { dict set spefs xfb_top $top_spef }

set libs {}
foreach vt {RVT LVT SLVT} {
  lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
# The SRAMs have a single view for every corner.
foreach sram {fakeram7_64x256 fakeram_256x64 fakeram7_256x32} {
  lappend libs $lib_dir/$sram.lib
}

set missing {}
set budget_files [expr {"timing" in $checks ? [dict values $partition_sdcs] : {}}]
foreach file [concat $libs $netlists [dict values $spefs] [list $sdc_file] $budget_files] {
  if {$file eq "" || ![file isfile $file] || [file size $file] == 0} { lappend missing [expr {$file eq "" ? "(not given)" : $file}] }
}
if {[llength $missing]} {
  stop inputs "missing or empty: [join $missing {, }]" "every netlist, SPEF, Liberty file and the SDC present"
}

# LIBERTY AND NETLISTS
proc scope_of {name} {
  set head [lindex [split $name /] 0]
  if {$head in [dict keys $::partitions]} { return $head }
  return top
}

set start [clock seconds]
proc elapsed {} { expr {[clock seconds] - $::start} }

foreach file $libs {
  if {[catch {read_liberty $file} message]} { stop liberty "$file: $message" "the kit's $tag Liberty read" }
}

# The partitions link as modules from their own netlists, so no timing view
# stands in for them.
foreach file $netlists {
  if {[catch {read_verilog $file} message]} { stop netlists "$file: $message" "every level's netlist read" }
}
if {[catch {link_design xfb_top} message]} { stop netlists "link: $message" "xfb_top linked with its partitions as modules" }

set physical_only {TAPCELL* FILLER* FILLERxp* DECAP*}
set black_boxes {}
set leaf_count [dict create]
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  dict incr leaf_count [scope_of [get_full_name $cell]]
  if {[get_property $cell liberty_cell] ne ""} continue
  set master [get_property $cell ref_name]
  set known 0
  foreach pattern $physical_only { if {[string match $pattern $master]} { set known 1 } }
  if {!$known} { lappend black_boxes [get_full_name $cell] }
}
set flat_parts {}
foreach {instance module} $partitions {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || ![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne $module} {
    stop netlists "$instance is not a linked $module module" "every partition linked as a module"
  }
  if {![dict exists $leaf_count $instance]} { stop netlists "$instance holds no cells" "every partition linked as a module" }
  lappend flat_parts "$instance [dict get $leaf_count $instance]"
}
if {[llength $black_boxes]} {
  stop netlists "[llength $black_boxes] instances without a Liberty cell: [join [lrange $black_boxes 0 4] {, }]" \
    "every instance but taps and fill has a Liberty cell"
}
judge 1 netlists "[tcl::mathop::+ {*}[dict values $leaf_count]] leaf instances linked from [join $netlists {, }] (top [dict get $leaf_count top], [join $flat_parts {, }]), [elapsed] s" \
  "every level's netlist linked with the partitions as modules"

# PARASITICS
# A partition's SPEF is read once for each copy, under its instance path.
set scopes [dict create top [list $top_spef ""]]
foreach {instance module} $partitions {
  dict set scopes $instance [list [dict get $spefs $module] $instance]
}
if {$skip_top_spef} {
  judge 0 "parasitics top" "skipped by FLAT_SKIP_TOP_SPEF, the top's nets carry no parasitics" \
    "every level's SPEF read"
  dict unset scopes top
}
# Generated net names repeat between the levels, so a SPEF of the wrong
# level can still annotate most nets. Its design line must name the module.
dict for {scope spec} $scopes {
  lassign $spec file path
  set module [expr {$scope eq "top" ? "xfb_top" : [dict get $partitions $scope]}]
  set channel [open $file]
  set head [read $channel 4096]
  close $channel
  if {![regexp -line {^\*DESIGN\s+"?([^"\s]+)"?} $head -> design] || $design ne $module} {
    stop "parasitics $scope" "$file is no SPEF of $module" "every level's SPEF read"
  }
  set option [expr {$path eq "" ? {} : [list -path $path]}]
  if {[catch {read_spef {*}$option $file} message] || $message != 1} {
    stop "parasitics $scope" "read_spef $option $file: $message" "every level's SPEF read"
  }
}

# Unloaded drivers, such as spare outputs, have no net to annotate.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated [dict create]
set header 0
set in_list 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set header 1
    set in_list 1
    continue
  }
  if {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set in_list 0
    continue
  }
  if {!$in_list || [string trim $line] eq ""} continue
  set name [string trim $line]
  # A top port's net carries the port's name.
  if {[string first / $name] < 0} {
    if {[get_ports -quiet $name] eq ""} { stop parasitics "unparsed driver '$name' in report_parasitic_annotation" "every line of the report read" }
    set net [get_nets -quiet $name]
  } else {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { stop parasitics "unparsed driver '$name' in report_parasitic_annotation" "every line of the report read" }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} continue
  }
  if {$net ne ""} {
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {![llength $loads]} continue
  }
  dict incr unannotated [scope_of $name]
}
if {!$header} { stop parasitics "no count of unannotated drivers in report_parasitic_annotation" "the report read" }

set drivers [dict create]
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  if {[get_property $pin is_hierarchical]} continue
  dict incr drivers [scope_of [get_full_name $pin]]
}
dict incr drivers top [llength [get_ports -filter "direction == input"]]

set rule "at least $annotated_min% of each scope's loaded drivers annotated"
dict for {scope spec} $scopes {
  set total [dict get $drivers $scope]
  set missed [expr {[dict exists $unannotated $scope] ? [dict get $unannotated $scope] : 0}]
  set share [expr {$total ? 100.0 * ($total - $missed) / $total : 0.0}]
  judge [expr {$total > 0 && $share >= $annotated_min}] "parasitics $scope" \
    [format "%.2f%% annotated (%d of %d drivers without parasitics) from %s" $share $missed $total [lindex $spec 0]] $rule
}

# CONSTRAINTS
# The SDC sees a built tree, so its port budgets count from the flat mean
# clock arrival. The derates are set again to hold 5% whatever the file says.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
if {[catch {source $sdc_file} message]} { stop constraints "$sdc_file: $message" "the SDC read in mode $mode" }
set_propagated_clock [all_clocks]

# With scan_en held at 1 the timer passes no rising edge through a clock gate
# (its SE pin is then a constant), and every register behind a gate goes
# unclocked. In shift mode scan_en is left free instead, which times the
# functional paths at the shift period as well.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set clk [get_clocks -quiet clk]
if {$clk eq ""} { stop constraints "no clock clk in $sdc_file" "clk defined" }
set period [get_property $clk period]
judge 1 constraints "$sdc_file in mode $mode, clk [ps $period] ps, clocks [lmap clock [all_clocks] { get_full_name $clock }] propagated, 0.95 and 1.05 derates, [elapsed] s" \
  "the SDC read with propagated clocks and 5% OCV"

# TIMING
proc finite {value} { expr {[string is double -strict $value] && abs($value) < 1e9} }

# The pin transition that clocks a register, from its clock-to-output arc.
# Rising is taken where the cell has no such arc.
proc active_edge {pin} {
  set cell [get_property [$pin instance] ref_name]
  if {![info exists ::active_edges($cell)]} {
    set edge rise
    set arcs [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$arcs has_next]} {
      set arc_set [$arcs next]
      if {[$arc_set role] eq "Reg Clk to Q"} {
        set edge [string map {^ rise v fall} [[lindex [$arc_set timing_arcs] 0] from_edge_name]]
        break
      }
    }
    $arcs finish
    if {$edge ni {rise fall}} { error "unknown active edge '$edge' of $cell" }
    set ::active_edges($cell) $edge
  }
  return $::active_edges($cell)
}

proc slack_figure {side} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  if {![finite $worst]} { return {} }
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  list $worst $total [sta::endpoint_violation_count $side]
}

set boundary [get_pins [lmap {instance module} $partitions { string cat $instance /* }]]

proc crossing_paths {side} {
  set ends [find_timing_paths -through $::boundary -path_delay $side -group_path_count $::path_count \
    -endpoint_path_count 1 -sort_by_slack]
  set title [expr {$side eq "max" ? "setup" : "hold"}]
  puts "\nWorst $title paths across a partition boundary"
  puts [format "%9s  %-60s %s" "Slack/ps" Startpoint Endpoint]
  foreach path_end $ends {
    puts [format "%9.1f  %-60s %s" [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  if {[llength $ends]} {
    report_checks -through $::boundary -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 1
  }
  puts ""
  return [llength $ends]
}

# INPUT BUDGETS
# A partition is closed against its own minimum input delays, so the top must
# never deliver an input earlier than that. The minimum delays are read from
# the partition's file in a safe interpreter in which the other SDC commands
# do nothing. A command that the reader does not know fails the item.
proc min_input_delays {file mode} {
  set reader [interp create -safe]
  $reader eval [list set ::SIGNOFF_MODE $mode]
  $reader eval {
    set ::clock_tree_built 1
    set ::delays {}
    proc source {args} {}
    proc at_mean_arrival {clock} { list -clock $clock }
    proc get_ports {args} { lindex $args end }
    foreach command {
      create_clock set_clock_uncertainty set_propagated_clock all_clocks get_clocks set_case_analysis
      get_lib_cells get_cells all_registers set_timing_derate set_driving_cell all_inputs all_outputs
      set_load set_output_delay set_max_delay set_false_path
    } {
      proc $command {args} {}
    }
    proc set_input_delay {args} {
      set min 0
      set max 0
      set words {}
      for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        switch -- $word {
          -min { set min 1 }
          -max { set max 1 }
          -clock - -reference_pin { incr index }
          -add_delay - -clock_fall - -rise - -fall - -network_latency_included - -source_latency_included {}
          default { lappend words $word }
        }
      }
      if {[llength $words] != 2 || ![string is double -strict [lindex $words 0]]} {
        error "set_input_delay $args: unread"
      }
      if {$min || !$max} { lappend ::delays [list [lindex $words 0] [concat {*}[lindex $words 1]]] }
    }
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set failed [catch {$reader eval $text} message]
  if {!$failed} { set delays [$reader eval { set ::delays }] }
  interp delete $reader
  if {$failed} { error "$file: $message" }
  return $delays
}

# The last delay whose port pattern matches the port or its bus wins, as in
# the timer.
proc min_delay_of {delays port} {
  set bus [regsub {\[\d+\]$} $port ""]
  set found ""
  foreach item $delays {
    lassign $item delay patterns
    foreach pattern $patterns {
      if {[string match $pattern $port] || [string match $pattern $bus]} { set found $delay }
    }
  }
  return $found
}

# The partition's clock arrival is the mean, midway between early and late,
# over its rising-edge registers without the SRAMs, as the port budgets take
# it. An input's arrival is its earliest at any cell pin on its net inside.
proc check_input_budgets {} {
  set item "input budgets"
  set rule [dict get $::rules $item]
  foreach {module file} $::partition_sdcs {
    if {[catch {min_input_delays $file $::mode} message]} { stop $item "cannot read: $message" $rule }
    dict set delays $module $message
  }

  set clock_pins [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins]
  set worst [dict create]
  set late_pins {}
  set untimed 0
  set judged_pins 0
  foreach {instance module} $::partitions {
    set sum 0.0
    set count 0
    foreach pin $clock_pins {
      if {![string match $instance/* [get_full_name $pin]] || [get_property [$pin instance] is_memory]} continue
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {![finite $early] || ![finite $late]} continue
      set sum [expr {$sum + ($early + $late) / 2}]
      incr count
    }
    if {!$count} { stop $item "no clocked register in $instance" $rule }
    set mean [expr {$sum / $count}]

    foreach pin [get_pins $instance/* -filter "direction == input"] {
      set port [string range [get_full_name $pin] [string length $instance/] end]
      if {$port eq "clk"} continue
      set net [get_nets -quiet [get_full_name $pin]]
      if {$net eq ""} { stop $item "no net inside $instance at $port" $rule }
      set arrivals {}
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        foreach edge {rise fall} {
          set arrival [get_property $load arrival_min_$edge]
          if {[finite $arrival]} { lappend arrivals $arrival }
        }
      }
      # An unread input, or one that case analysis holds, has no arrival.
      if {![llength $arrivals]} {
        incr untimed
        continue
      }
      set budget [min_delay_of [dict get $delays $module] $port]
      if {$budget eq ""} { stop $item "no minimum input delay for $module $port in [dict get $::partition_sdcs $module]" $rule }
      incr judged_pins
      set relative [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}]
      set margin [expr {$relative - $budget}]
      if {$margin < 0} { lappend late_pins "$instance/$port [ps $margin] ps" }
      set key [list $module [regsub {\[\d+\]$} $port ""]]
      if {![dict exists $worst $key] || $margin < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $margin $relative $budget $instance/$port [ps $mean]]
      }
    }
  }

  puts "\nEarliest input arrival after each partition's mean clock arrival, $::corner, mode $::mode"
  puts [format "%-11s %-14s %9s %9s %9s  %-26s %s" Partition Port Arrival/ps Budget/ps Margin/ps "Earliest pin" "Clock/ps"]
  foreach key [lsort [dict keys $worst]] {
    lassign [dict get $worst $key] margin relative budget pin mean
    puts [format "%-11s %-14s %9.1f %9.1f %9.1f  %-26s %s" {*}$key $relative $budget $margin $pin $mean]
  }
  puts ""

  owed_done $item
  if {!$judged_pins} { stop $item "no partition input with an arrival" $rule }
  set text "[llength $late_pins] of $judged_pins inputs arrive before their budget at $::corner, mode $::mode ($untimed without an arrival)"
  if {[llength $late_pins]} { append text ", such as [join [lrange $late_pins 0 4] {, }]" }
  judge [expr {![llength $late_pins]}] $item $text $rule
}

if {"timing" in $checks} {
  # A register that no clock edge reaches leaves all its paths unconstrained.
  set register_pins [all_registers -edge_triggered -clock_pins]
  set unreached [dict create]
  foreach pin $register_pins {
    if {[finite [get_property $pin arrival_max_[active_edge $pin]]]} continue
    dict lappend unreached [scope_of [get_full_name $pin]] [get_full_name $pin]
  }
  set missed [concat {*}[dict values $unreached]]
  set by_scope [lmap {scope pins} $unreached { string cat "$scope " [llength $pins] }]
  set text "[llength $missed] of [llength $register_pins] register clock pins without an arrival of their active edge"
  if {[llength $missed]} { append text " ([join $by_scope {, }]), such as [lindex $missed 0]" }
  owed_done "clock reach"
  judge [expr {[llength $register_pins] > 0 && ![llength $missed]}] "clock reach" $text [dict get $rules "clock reach"]

  foreach {side item} {max setup min hold} {
    set figure [slack_figure $side]
    if {![llength $figure]} { stop $item "no constrained $item path" [dict get $rules $item] }
    lassign $figure worst total count
    set text [format "WNS %s ps, TNS %s ps, %d failing endpoints" [ps $worst] [ps $total] $count]
    crossing_paths $side
    owed_done $item
    # Setup is a target at SS alone.
    if {$item eq "setup" && $corner ne "slow"} {
      puts "setup (not judged at $corner): $text"
      continue
    }
    judge [expr {$worst >= 0 && $count == 0}] $item "$text at $corner, mode $mode" [dict get $rules $item]
  }
  check_input_budgets
  puts "timing done, [elapsed] s"
}

# SKEW
# The late arrival of the active edge at every clk register and SRAM clock
# pin, as the partitions' own reports take it. The timer lists the SRAMs
# among the registers but not the clock gates.
if {"skew" in $checks} {
  set edges [$clk waveform]
  set edge_time [dict create rise [sta::time_sta_ui [lindex $edges 0]] fall [sta::time_sta_ui [lindex $edges 1]]]
  set arrivals {}
  set unclocked {}
  set counts [dict create register 0 sram 0]
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set kind [expr {[get_property [$pin instance] is_memory] ? "sram" : "register"}]
    dict incr counts $kind
    set edge [active_edge $pin]
    set arrival [get_property $pin arrival_max_$edge]
    if {![finite $arrival]} {
      lappend unclocked $name
      continue
    }
    lappend arrivals [list [expr {$arrival - [dict get $edge_time $edge]}] $name $kind]
  }
  if {[llength $arrivals] < 2} { stop skew "[llength $arrivals] clock pins with an arrival" $skew_rule }

  set sorted [lsort -real -index 0 $arrivals]
  lassign [lindex $sorted 0] low low_name
  lassign [lindex $sorted end] high high_name
  set spread [expr {$high - $low}]

  puts "\nClock arrival of clk at $corner, late, by scope"
  puts [format "%-10s %8s %8s %8s %8s  %s" Scope Pins Min/ps Mean/ps Max/ps "Latest pin"]
  set by_scope [dict create]
  foreach item $sorted { dict lappend by_scope [scope_of [lindex $item 1]] $item }
  foreach scope [concat top [dict keys $partitions]] {
    if {![dict exists $by_scope $scope]} continue
    set items [dict get $by_scope $scope]
    set sum 0.0
    foreach item $items { set sum [expr {$sum + [lindex $item 0]}] }
    puts [format "%-10s %8d %8.1f %8.1f %8.1f  %s" $scope [llength $items] [lindex $items 0 0] \
      [expr {$sum / [llength $items]}] [lindex $items end 0] [lindex $items end 1]]
  }
  set srams [lsearch -all -inline -index 2 $sorted sram]
  if {[llength $srams]} {
    puts [format "SRAM clock pins: %d, %.1f to %.1f ps" [llength $srams] [lindex $srams 0 0] [lindex $srams end 0]]
  }
  puts ""

  owed_done skew
  set text [format "%s ps at %s (%s ps at %s to %s ps at %s, %d register and %d SRAM clock pins)" \
    [ps $spread] $corner [ps $low] $low_name [ps $high] $high_name [dict get $counts register] [dict get $counts sram]]
  if {[llength $unclocked]} {
    judge 0 skew "cannot measure ([llength $unclocked] clock pins without an arrival: [join [lrange $unclocked 0 4] {, }]); $text" $skew_rule
  } elseif {[dict get $counts sram] == 0} {
    judge 0 skew "cannot measure (no SRAM clock pin found); $text" $skew_rule
  } else {
    judge [expr {$spread <= $skew_limit}] skew $text $skew_rule
  }
}

puts "done, [elapsed] s"
summary
