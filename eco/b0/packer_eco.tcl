source [file join [file dirname [info script]] eco_procs.tcl]

# TRACING
proc pin_of {inst signal} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [signal_of [$iterm getNet]] eq $signal} {
      return $iterm
    }
  }
  error "B0 ECO: [$inst getName] has no input $signal"
}

# The gates among a signal's loads that take exactly these inputs
proc gates_with {nets master_pattern signals} {
  set found {}
  foreach {net inverted} $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match $master_pattern [[$inst getMaster] getName]]
          && [input_signals $inst] eq [lsort $signals] && $inst ni $found} {
        lappend found $inst
      }
    }
  }
  return $found
}

proc gate_with {nets master_pattern signals} {
  set found [gates_with $nets $master_pattern $signals]
  if {[llength $found] != 1} {
    error "B0 ECO: [llength $found] gates $master_pattern with inputs $signals"
  }
  return [lindex $found 0]
}

# The registers that keep T as it is in B0
proc keeps_triangle {register} {
  return [regexp {^u_append\.(stopped_q\[[0-3]\]|ovf_pulse|tri_generated)$} $register]
}

proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set gate [$driver getInst]
    if {[string match ICG* [[$gate getMaster] getName]]} {
      return $gate
    }
    set net [[$gate findITerm A] getNet]
  }
}

# TIMING
# The append loop as the stage reports of A0 name it, here against the whole
# period, since B0 keeps no reserve. In B0 the placing flop belongs to the
# loop. The worst paths that enter the loop from other registers and from
# inputs in A0 are timed again in B0 by their ends.
set entering_a0 {}
proc report_timing_lines {label {loop_extra {}}} {
  global RESERVE_LOOP RESERVE_LOOP_FROM RESERVE_DECISION entering_a0
  set loop [concat [get_cells $RESERVE_LOOP] [get_cells $loop_extra]]
  set bounded [concat [get_cells [concat $RESERVE_LOOP $RESERVE_LOOP_FROM]] [get_cells $loop_extra]]
  set bounded_names [lmap cell $bounded {get_full_name $cell}]
  set others {}
  foreach cell [all_registers -cells] {
    if {[get_full_name $cell] ni $bounded_names} {
      lappend others $cell
    }
  }
  set from_others [find_timing_paths -path_delay max -corner slow -from $others -to $loop]
  set from_inputs [find_timing_paths -path_delay max -corner slow -from [all_inputs] -to $loop]
  note_worst_paths $label [list \
    "append loop, setup at the slow corner" \
    [find_timing_paths -path_delay max -corner slow -from $bounded -to $loop] \
    "into the loop from other registers, setup at the slow corner" $from_others \
    "into the loop from inputs, setup at the slow corner" $from_inputs \
    "fit decision to every register, setup at the slow corner" \
    [find_timing_paths -path_delay max -corner slow -from [get_cells $RESERVE_DECISION] -to [all_registers]] \
    "every path, setup at the slow corner" [find_timing_paths -path_delay max -corner slow] \
    "every path, hold at the fast corner" [find_timing_paths -path_delay min -corner fast] \
    "every path, hold at the slow corner" [find_timing_paths -path_delay min -corner slow]]
  if {$entering_a0 eq {}} {
    foreach path [list [lindex $from_others 0] [lindex $from_inputs 0]] {
      lappend entering_a0 [get_property $path startpoint] [get_property $path endpoint]
    }
  } else {
    foreach {start end} $entering_a0 {
      set path [lindex [find_timing_paths -path_delay max -corner slow -from $start -to $end] 0]
      note [format "%s, entering path of A0, setup at the slow corner: %.1f ps, from %s to %s" $label \
        [get_property $path slack] [get_full_name $start] [get_full_name $end]]
    }
  }
}

read_parasitics $::env(A0_SPEF)
report_timing_lines A0

# THE LOOP IN A0
# T is the registered decision to place the head result. Change 1 puts the
# placing register and the fit of every buffer in front of each gate that
# makes the placements from T, while the stop and overflow logic keeps T.
set T u_append.may_place
set may_place [register $T]
set t_nets [nets_of [[$may_place findITerm QN] getNet] 1]
for {set b 0} {$b < 4} {incr b} {
  set receive($b) u_config.receive\[$b\]
  set fits($b) u_append.fits\[$b\]
  set stopped($b) u_append.stopped_q\[$b\]
}

# Buffers 1 and 2: T, receive and no fit, for the stopped bit
foreach b {1 2} {
  set stop_term($b) [gate_with $t_nets AND3* [list $T $receive($b) !$fits($b)]]
}

# Buffers 1 to 3: T and takes, for the placements and the overflow pulse
foreach b {1 2 3} {
  set takes($b) [gate_with $t_nets AND3* [list $T $receive($b) !$stopped($b)]]
  set not_stopped($b) [[pin_of $takes($b) !$stopped($b)] getNet]
}

# Buffer 3: T and placed. Synthesis makes it either as an AND4 of T, which
# takes the placing T with the other loads of T, or as an AND2 of the takes
# gate and the fit. The AND2's fit input then takes the placing T, because
# where the placing T is set and buffer 3 takes, buffer 3 fits.
set placed_3 [gates_with $t_nets AND4* [list $T $receive(3) !$stopped(3) $fits(3)]]
set placed_3_fit "NULL"
if {[llength $placed_3] == 0} {
  set placed_3 [gate_with [list [output_net $takes(3)] 0] AND2* [list [$takes(3) getName] $fits(3)]]
  set placed_3_fit [pin_of $placed_3 $fits(3)]
} elseif {[llength $placed_3] > 1} {
  error "B0 ECO: [llength $placed_3] gates AND4* with inputs $T $receive(3) !$stopped(3) $fits(3)"
}
note "placed of buffer 3: [$placed_3 getName] ([[$placed_3 getMaster] getName])"

# The overflow pulse's next state ORs rst_n with each buffer's overflow: a term
# for buffer 1, one for buffer 2, and a gate for buffers 0 and 3.
set ovf_or [[driver_of [[[register u_append.ovf_pulse] findITerm D] getNet]] getInst]
set ovf_next [output_net $ovf_or]
set overflow_0_3 "NULL"
foreach signal [input_signals $ovf_or] {
  set inst [$block findInst [string trimleft $signal !]]
  if {$inst ne "NULL" && ![is_sequential $inst] && $inst ni [list $takes(1) $takes(2)] && ![string match !* $signal]
      && [lsearch -exact [input_signals $inst] [$takes(3) getName]] >= 0} {
    set overflow_0_3 $inst
  }
}
if {$overflow_0_3 eq "NULL"} {
  error "B0 ECO: no overflow term of buffers 0 and 3 at [$ovf_or getName]"
}
foreach signal [list $T !$fits(0) !$fits(3) [$takes(3) getName]] {
  if {[lsearch -exact [input_signals $overflow_0_3] $signal] < 0} {
    error "B0 ECO: the overflow term of buffers 0 and 3 has no input $signal"
  }
}

# rst_n and no reposition, the hold term of the stopped bits
set stopped_next [[driver_of [[[register $stopped(0)] findITerm D] getNet]] getInst]
set keep "NULL"
foreach iterm [$stopped_next getITerms] {
  if {[$iterm isInputSignal]} {
    set source [$block findInst [signal_of [$iterm getNet]]]
    if {$source ne "NULL" && [lsearch -exact [input_signals $source] !u_append.reposition] >= 0} {
      set keep [$iterm getNet]
    }
  }
}
if {$keep eq "NULL"} {
  error "B0 ECO: no reset and reposition term at [$stopped_next getName]"
}

# LOADS OF T
# A load that reaches only the stopped bits, the overflow pulse and the
# generated count keeps T; one that reaches none of them takes the placing T.
# The takes gates of buffers 1 and 2 reach both and move once the overflow
# pulse reads the stop terms; that of buffer 3 keeps T, and its other loads
# on the placing side read the placed gate of buffer 3 instead.
set place_loads {}
set place_n_loads {}
foreach {net inverted} $t_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [is_repeater $inst] || [is_sequential $inst]} {
      continue
    }
    set reached [endpoints [output_net $inst]]
    set kept [llength [lmap register $reached {expr {[keeps_triangle $register] ? $register : [continue]}}]]
    if {$inst in [list $takes(1) $takes(2)] || $kept == 0} {
      if {$inverted} {
        lappend place_n_loads $iterm
      } else {
        lappend place_loads $iterm
      }
    } elseif {$kept != [llength $reached] && $inst ne $takes(3)} {
      error "B0 ECO: [$inst getName] reaches both sides of T"
    }
  }
}
set takes_3_loads {}
foreach iterm [[output_net $takes(3)] getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $placed_3} {
    set inst [$iterm getInst]
    set reached [endpoints [output_net $inst]]
    if {[llength [lmap register $reached {expr {[keeps_triangle $register] ? $register : [continue]}}]] == 0} {
      lappend takes_3_loads $iterm
      if {[lsearch -exact [input_signals $inst] $fits(3)] < 0} {
        error "B0 ECO: [$inst getName] reads the takes gate of buffer 3 without its fit"
      }
    }
  }
}
note "T: [llength $place_loads] loads take the placing T, [llength $place_n_loads] its complement, [llength $takes_3_loads] read placed of buffer 3"

# SPARES
# The nearest free spare of each master, and the flop on the clock gate of the
# loop's registers
set stop_1_net [output_net $stop_term(1)]
set stop_2_net [output_net $stop_term(2)]
set overflow_0_3_net [output_net $overflow_0_3]
set place_gate [take_spare AOI21x1_ASAP7_75t_R [center_of $place_loads]]
set place_n_gate [take_spare INVx1_ASAP7_75t_R [center_of $place_n_loads]]
set place_2_gate [take_spare NAND2x1_ASAP7_75t_R [center_of [list [$place_gate findITerm B] [$may_place findITerm QN]]]]
set fit_gate [take_spare AOI21x1_ASAP7_75t_R [center_of [list [lindex [$stop_1_net getITerms] 0] [lindex [$overflow_0_3_net getITerms] 0]]]]
set triangle_gate [take_spare NOR2x1_ASAP7_75t_R [center_of [list [$may_place findITerm QN] [$place_2_gate findITerm A]]]]
set placing [take_spare SDFHx1_ASAP7_75t_R [center_of [list [$may_place findITerm QN]]] clock_gate_of [clock_gate_of $may_place]]
set placing_gate [take_spare OAI21x1_ASAP7_75t_R [center_of [list [$placing findITerm D]]]]

release_spares

# EDITS
lappend touched {*}$tie_nets

# The overflow pulse reads the stop terms with the stopped bits in place of
# the takes gates of buffers 1 and 2, which then serve the placements alone.
foreach b {1 2} {
  connect [pin_of $ovf_or [$takes($b) getName]] $not_stopped($b)
  connect [pin_of $ovf_or !$fits($b)] [output_net $stop_term($b)]
}

# placing: set by reset and reposition, cleared by any overflow. The flop holds
# placing and its QN drives the gates, and also its scan successor as in A0.
set not_placing [[$placing findITerm QN] getNet]
set placing_next [wire_gate $placing_gate eco_b0_placing_next [list A1 $not_placing A2 $ovf_next B $keep]]
connect [$placing findITerm D] $placing_next

# The placing T: T, placing and no overflow in buffers 0 to 3
set triangle_placing [wire_gate $triangle_gate eco_b0_triangle_placing [list A [[$may_place findITerm QN] getNet] B $not_placing]]
set fit_0_1_3 [wire_gate $fit_gate eco_b0_fit_0_1_3 [list A1 $stop_1_net A2 $not_stopped(1) B $overflow_0_3_net]]
set place_2 [wire_gate $place_2_gate eco_b0_place_but_2_n [list A $triangle_placing B $fit_0_1_3]]
set place [wire_gate $place_gate eco_b0_place [list A1 $stop_2_net A2 $not_stopped(2) B $place_2]]
set place_n [wire_gate $place_n_gate eco_b0_place_n [list A $place]]

foreach iterm $place_loads {
  connect $iterm $place
}
foreach iterm $place_n_loads {
  connect $iterm $place_n
}
if {$placed_3_fit ne "NULL"} {
  connect $placed_3_fit $place
}
foreach iterm $takes_3_loads {
  connect $iterm [output_net $placed_3]
}

foreach inst $used_spares {
  $inst setDoNotTouch 1
}

# ROUTING
route_eco
check_eco

# RESULTS
write_eco [list $placing u_append.placing]

# TIMING AFTER
set placing_name [$placing getName]
report_timing_lines B0 [list $placing_name]
tee -file $report_dir/eco_paths.rpt -quiet [list report_checks -path_delay max -corner slow -through [get_pins [$place_gate getName]/Y] \
  -fields {slew cap fanout} -digits 1]
tee -file $report_dir/eco_paths.rpt -quiet -append [list report_checks -path_delay max -corner slow -to [get_pins $placing_name/D] \
  -fields {slew cap fanout} -digits 1]
tee -file $report_dir/eco_paths.rpt -quiet -append [list report_checks -path_delay min -corner fast -to [get_pins $placing_name/D] \
  -digits 1]
tee -file $report_dir/eco_paths.rpt -quiet -append {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1}

if {$m1_changes} {
  error "B0 ECO: $m1_changes vias onto M1 differ from A0"
}
