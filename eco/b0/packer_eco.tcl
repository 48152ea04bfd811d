source $::env(FLOW_DIR)/load.tcl
read_db $::env(A0_DB)
source $flow_dir/session.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)

set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)
set report $report_dir/eco.rpt
file delete $report

proc note {text} {
  global report
  puts "B0 ECO: $text"
  set file [open $report a]
  puts $file $text
  close $file
}

# TRACING
# A signal is named by the register or gate output that drives it, through
# buffers and inverters, with a ! for each inversion: !u_append.fits[1] is the
# QN pin of that register.
proc register_name {inst} {
  return [string map {\\ {}} [regsub {\$.*$} [$inst getName] {}]]
}

proc is_sequential {inst} {
  return [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]
}

set registers {}
foreach inst [$block getInsts] {
  if {[is_sequential $inst]} {
    dict set registers [register_name $inst] $inst
  }
}

proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "B0 ECO: no register $name"
  }
  return [dict get $registers $name]
}

proc is_repeater {inst} {
  return [regexp {^(INV|BUF|HB)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc signal_of {net} {
  set inverted 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set name [$net getName]
      break
    }
    set inst [$driver getInst]
    if {[is_repeater $inst]} {
      if {[string match INV* [[$inst getMaster] getName]]} {
        set inverted [expr {!$inverted}]
      }
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {[is_sequential $inst]} {
      set name [register_name $inst]
      if {[[$driver getMTerm] getName] eq "QN"} {
        set inverted [expr {!$inverted}]
      }
    } else {
      set name [$inst getName]
    }
    break
  }
  return [expr {$inverted ? "!$name" : $name}]
}

proc input_signals {inst} {
  set signals {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend signals [signal_of [$iterm getNet]]
    }
  }
  return [lsort $signals]
}

proc pin_of {inst signal} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [signal_of [$iterm getNet]] eq $signal} {
      return $iterm
    }
  }
  error "B0 ECO: [$inst getName] has no input $signal"
}

# Every net of a signal, through buffers and inverters, with its polarity
proc nets_of {net {inverted 0}} {
  set found [list $net $inverted]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_repeater $inst]} {
      set master [[$inst getMaster] getName]
      lappend found {*}[nets_of [output_net $inst] [expr {$inverted ^ [string match INV* $master]}]]
    }
  }
  return $found
}

# The one gate among a signal's loads that takes exactly these inputs
proc gate_with {nets master_pattern signals} {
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
  if {[llength $found] != 1} {
    error "B0 ECO: [llength $found] gates $master_pattern with inputs $signals"
  }
  return [lindex $found 0]
}

# Registers whose next state a net reaches
proc endpoints {net} {
  global endpoint_memo
  set key [$net getName]
  if {[info exists endpoint_memo($key)]} {
    return $endpoint_memo($key)
  }
  set endpoint_memo($key) {}
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_sequential $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found [register_name $inst]
      }
    } elseif {[output_net $inst] ne "NULL"} {
      lappend found {*}[endpoints [output_net $inst]]
    }
  }
  set endpoint_memo($key) [lsort -unique $found]
  return $endpoint_memo($key)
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
# period, since B0 keeps no reserve.
proc report_timing_lines {label} {
  global RESERVE_LOOP RESERVE_LOOP_FROM RESERVE_DECISION
  set loop [get_cells $RESERVE_LOOP]
  foreach {name paths} [list \
      "append loop, setup at the slow corner" \
      [find_timing_paths -path_delay max -corner slow -from [get_cells [concat $RESERVE_LOOP $RESERVE_LOOP_FROM]] -to $loop] \
      "fit decision to every register, setup at the slow corner" \
      [find_timing_paths -path_delay max -corner slow -from [get_cells $RESERVE_DECISION] -to [all_registers]] \
      "every path, setup at the slow corner" [find_timing_paths -path_delay max -corner slow] \
      "every path, hold at the fast corner" [find_timing_paths -path_delay min -corner fast] \
      "every path, hold at the slow corner" [find_timing_paths -path_delay min -corner slow]] {
    set path [lindex $paths 0]
    note [format "%s, %s: %.1f ps, from %s to %s" $label $name [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

foreach corner $corners {
  read_spef -corner $corner $::env(A0_SPEF)
}
report_timing_lines A0

# CELLS OF A0
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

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

# Buffer 3: T and placed
set placed_3 [gate_with $t_nets AND4* [list $T $receive(3) !$stopped(3) $fits(3)]]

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
# pulse reads the stop terms; that of buffer 3 keeps T, and its one load on
# the placing side reads the placed gate of buffer 3 instead.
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
  if {[$iterm isInputSignal]} {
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
# The nearest spare of each master whose inputs are still tied, the flop on
# the clock gate of the loop's registers. Ties and spares are released first.
set used_spares {}
proc take_spare {master near {clock_gate "NULL"}} {
  global used_spares block
  lassign $near x y
  set best "NULL"
  set best_distance 1e12
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master || $inst in $used_spares} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}
          && ([$iterm getNet] eq "NULL" || ![string match spare_tie_net_* [[$iterm getNet] getName]])} {
        set free 0
      }
    }
    if {!$free || ($clock_gate ne "NULL" && [clock_gate_of $inst] ne $clock_gate)} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "B0 ECO: no free spare $master"
  }
  lappend used_spares $best
  note [format "spare %s (%s) at %.2f %.2f um, %.1f um from its loads" [$best getName] $master \
    [microns [lindex [$best getLocation] 0]] [microns [lindex [$best getLocation] 1]] [microns $best_distance]]
  return $best
}

proc center_of {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

set stop_1_net [output_net $stop_term(1)]
set stop_2_net [output_net $stop_term(2)]
set overflow_0_3_net [output_net $overflow_0_3]
set place_gate [take_spare AOI21x1_ASAP7_75t_R [center_of $place_loads]]
set place_n_gate [take_spare INVx1_ASAP7_75t_R [center_of $place_n_loads]]
set place_2_gate [take_spare NAND2x1_ASAP7_75t_R [center_of [list [$place_gate findITerm B] [$may_place findITerm QN]]]]
set fit_gate [take_spare AOI21x1_ASAP7_75t_R [center_of [list [lindex [$stop_1_net getITerms] 0] [lindex [$overflow_0_3_net getITerms] 0]]]]
set triangle_gate [take_spare NOR2x1_ASAP7_75t_R [center_of [list [$may_place findITerm QN] [$place_2_gate findITerm A]]]]
set placing [take_spare SDFHx1_ASAP7_75t_R [center_of [list [$may_place findITerm QN]]] [clock_gate_of $may_place]]
set placing_gate [take_spare OAI21x1_ASAP7_75t_R [center_of [list [$placing findITerm D]]]]

set tie_nets {}
foreach inst $used_spares {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [string match spare_tie_net_* [[$iterm getNet] getName]]} {
      lappend tie_nets [$iterm getNet]
    }
  }
}
set tie_nets [lsort -unique $tie_nets]
foreach object [concat $used_spares $tie_nets] {
  $object setDoNotTouch 0
}

# EDITS
global_route -start_incremental
set touched $tie_nets
proc connect {iterm net} {
  global touched
  if {[$iterm getNet] ne "NULL"} {
    lappend touched [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  lappend touched $net
}

proc new_net {name} {
  global block
  if {[$block findNet $name] ne "NULL"} {
    error "B0 ECO: net $name is there already"
  }
  return [odb::dbNet_create $block $name]
}

# The overflow pulse reads the stop terms with the stopped bits in place of
# the takes gates of buffers 1 and 2, which then serve the placements alone.
foreach b {1 2} {
  connect [pin_of $ovf_or [$takes($b) getName]] $not_stopped($b)
  connect [pin_of $ovf_or !$fits($b)] [output_net $stop_term($b)]
}

# placing: set by reset and reposition, cleared by any overflow. The flop holds
# placing and its QN drives the gates, and also its scan successor as in A0.
set not_placing [[$placing findITerm QN] getNet]
set placing_next [new_net eco_b0_placing_next]
connect [$placing_gate findITerm A1] $not_placing
connect [$placing_gate findITerm A2] $ovf_next
connect [$placing_gate findITerm B] $keep
connect [$placing_gate findITerm Y] $placing_next
connect [$placing findITerm D] $placing_next

# The placing T: T, placing and no overflow in buffers 0 to 3
set triangle_placing [new_net eco_b0_triangle_placing]
connect [$triangle_gate findITerm A] [[$may_place findITerm QN] getNet]
connect [$triangle_gate findITerm B] $not_placing
connect [$triangle_gate findITerm Y] $triangle_placing

set fit_0_1_3 [new_net eco_b0_fit_0_1_3]
connect [$fit_gate findITerm A1] $stop_1_net
connect [$fit_gate findITerm A2] $not_stopped(1)
connect [$fit_gate findITerm B] $overflow_0_3_net
connect [$fit_gate findITerm Y] $fit_0_1_3

set place_2 [new_net eco_b0_place_but_2_n]
connect [$place_2_gate findITerm A] $triangle_placing
connect [$place_2_gate findITerm B] $fit_0_1_3
connect [$place_2_gate findITerm Y] $place_2

set place [new_net eco_b0_place]
connect [$place_gate findITerm A1] $stop_2_net
connect [$place_gate findITerm A2] $not_stopped(2)
connect [$place_gate findITerm B] $place_2
connect [$place_gate findITerm Y] $place

set place_n [new_net eco_b0_place_n]
connect [$place_n_gate findITerm A] $place
connect [$place_n_gate findITerm Y] $place_n

foreach iterm $place_loads {
  connect $iterm $place
}
foreach iterm $place_n_loads {
  connect $iterm $place_n
}
foreach iterm $takes_3_loads {
  connect $iterm [output_net $placed_3]
}

foreach inst $used_spares {
  $inst setDoNotTouch 1
}

# ROUTING
# Only the touched nets lose their wires; the rest stay, and no wire is drawn
# below M2.
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
note "[llength $touched] nets routed again: [lsort [lmap net $touched {$net getName}]]"
global_route -end_incremental -congestion_report_file $report_dir/eco.congestion.rpt
detailed_route -output_drc $report_dir/eco.drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
foreach net $tie_nets {
  $net setDoNotTouch 1
}
note "antenna violations: [check_antennas -report_file $report_dir/eco.antenna.rpt]"
note "wiring faults: [check_wiring]"

# CELLS AFTER THE ECO
set moved 0
set changed 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
    continue
  }
  lassign [dict get $cells_before $name] master x y orient
  if {[[$inst getMaster] getName] ne $master} {
    incr changed
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    incr moved
  }
}
set removed [expr {[dict size $cells_before] - ([llength [$block getInsts]] - $added)}]
note "cells: $added added, $removed removed, $moved moved, $changed changed master"
if {$added || $removed || $moved || $changed} {
  error "B0 ECO: the cells of A0 changed"
}

# DATABASE, DEF AND NETLIST
# Written ahead of extraction, which drops the router's patches.
write_db $eco_dir/eco.odb
write_def $eco_dir/eco.def
write_verilog -remove_cells [concat $FILL_CELLS TAPCELL_ASAP7_75t_R] $eco_dir/eco.v

# The equivalence job pairs registers by name, so the spare flops are listed
# with the registers that they hold.
set file [open $eco_dir/eco_registers.tsv w]
puts $file "[$placing getName]\tu_append.placing"
close $file

# TIMING AFTER
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/eco.spef
foreach corner $corners {
  read_spef -corner $corner $eco_dir/eco.spef
}
report_timing_lines B0
set placing_name [$placing getName]
tee -file $report_dir/eco_paths.rpt -quiet [list report_checks -path_delay max -corner slow -through [get_pins [$place_gate getName]/Y] \
  -fields {slew cap fanout} -digits 1]
tee -file $report_dir/eco_paths.rpt -quiet -append [list report_checks -path_delay max -corner slow -to [get_pins $placing_name/D] \
  -fields {slew cap fanout} -digits 1]
tee -file $report_dir/eco_paths.rpt -quiet -append [list report_checks -path_delay min -corner fast -to [get_pins $placing_name/D] \
  -digits 1]
tee -file $report_dir/eco_paths.rpt -quiet -append {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1}
