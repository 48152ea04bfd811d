source [file join [file dirname [info script]] eco_procs.tcl]

# TRACING
proc complement {signal} {
  return [expr {[string match !* $signal] ? [string range $signal 1 end] : "!$signal"}]
}

# The nets that carry exactly this signal, nearest driver first
proc carriers {signal {near {}}} {
  global block registers
  set name [string trimleft $signal !]
  set wanted [string match !* $signal]
  if {[dict exists $registers $name]} {
    set root [[[dict get $registers $name] findITerm QN] getNet]
    set wanted [expr {!$wanted}]
  } else {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "B0 ECO: no driver of $signal"
    }
    set root [output_net $inst]
  }
  set found {}
  foreach {net inverted} [nets_of $root] {
    if {$inverted == $wanted} {
      set distance 0
      if {$near ne {}} {
        lassign [[[driver_of $net] getInst] getLocation] x y
        set distance [expr {abs($x - [lindex $near 0]) + abs($y - [lindex $near 1])}]
      }
      lappend found [list $net $distance]
    }
  }
  if {$found eq {}} {
    error "B0 ECO: no net carries $signal"
  }
  return [lmap item [lsort -integer -index 1 $found] {lindex $item 0}]
}

# The fan-in cone of a net up to registers and ports: its gates, nearest
# first, and the registers and ports that it starts from
proc fanin {net} {
  set gates {}
  set sources {}
  set pending [list $net]
  set seen {}
  while {$pending ne {}} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        lappend sources [$bterm getName]
      }
      continue
    }
    set inst [$driver getInst]
    if {[is_sequential $inst]} {
      lappend sources [register_name $inst]
      continue
    }
    lappend gates $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return [dict create gates $gates sources [lsort -unique $sources]]
}

# TIMING
proc report_timing_lines {label} {
  note_worst_paths $label [list \
    "pclk, setup at the slow corner" [find_timing_paths -path_delay max -corner slow -path_group pclk] \
    "pclk, hold at the fast corner" [find_timing_paths -path_delay min -corner fast -path_group pclk] \
    "pclk, hold at the slow corner" [find_timing_paths -path_delay min -corner slow -path_group pclk] \
    "every path, setup at the slow corner" [find_timing_paths -path_delay max -corner slow] \
    "every path, hold at the fast corner" [find_timing_paths -path_delay min -corner fast]]
}

read_parasitics $::env(A0_SPEF)
report_timing_lines A0

# THE STATUS LOGIC IN A0
# The overflow event, the reset that the APB registers see, the clearing write
# of the aborted flag (index STATUS, write done, data bit 4), the read select of
# STATUS, and the read data of bit 12 ahead of its register.
set event [register u_apb_regs.ovf_event_pclk]
set event_n [[$event findITerm QN] getNet]

set event_gate [[driver_of [[$event findITerm D] getNet]] getInst]
set reset_n {}
foreach signal [input_signals $event_gate] {
  if {![dict exists $registers [string trimleft $signal !]]} {
    lappend reset_n $signal
  }
}
if {[llength $reset_n] != 1} {
  error "B0 ECO: [$event_gate getName] has [llength $reset_n] inputs that no register drives"
}
set reset [complement [lindex $reset_n 0]]

set aborted [register u_apb_regs.aborted]
set write_data_4 {u_apb_regs.pwdata_q[4]}
set clear_gate "NULL"
foreach inst [dict get [fanin [[$aborted findITerm D] getNet]] gates] {
  if {![is_repeater $inst] && [lsearch -exact [input_signals $inst] $write_data_4] >= 0} {
    if {$clear_gate ne "NULL"} {
      error "B0 ECO: two gates read $write_data_4 for the aborted flag"
    }
    set clear_gate $inst
  }
}
if {$clear_gate eq "NULL" || ![string match AND* [[$clear_gate getMaster] getName]]} {
  error "B0 ECO: no AND gate of the clearing write of the aborted flag"
}
set status_write {}
foreach iterm [$clear_gate getITerms] {
  if {[$iterm isInputSignal] && [signal_of [$iterm getNet]] ne $write_data_4} {
    lappend status_write [$iterm getNet]
  }
}
if {[llength $status_write] < 1 || [llength $status_write] > 4} {
  error "B0 ECO: the clearing write of the aborted flag has [llength $status_write] terms besides the data bit"
}

# The read of the aborted flag is an OR-AND term of its QN and the STATUS
# select; the select's partner pins share the letter of its pin.
set read_select "NULL"
foreach {net inverted} [nets_of [[$aborted findITerm QN] getNet]] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match OA* [[$inst getMaster] getName]] || $inverted
        || [lsearch -exact [endpoints [output_net $inst]] {u_apb_regs.apb_prdata[4]}] < 0} {
      continue
    }
    set group [string index [[$iterm getMTerm] getName] 0]
    foreach partner [$inst getITerms] {
      set pin [[$partner getMTerm] getName]
      if {[$partner isInputSignal] && [string index $pin 0] eq $group && $partner ne $iterm} {
        if {$read_select ne "NULL" && [$partner getNet] ne $read_select} {
          error "B0 ECO: two STATUS selects at the read of the aborted flag"
        }
        set read_select [$partner getNet]
      }
    }
  }
}
if {$read_select eq "NULL"} {
  error "B0 ECO: no read term of the aborted flag"
}
set select_ports [list apb_psel apb_pwrite {*}[lmap bit {2 3 4 5 6 7 8 9 10 11} {set bit apb_paddr\[$bit\]}]]
set select_sources [dict get [fanin $read_select] sources]
if {$select_sources ne [lsort $select_ports]} {
  error "B0 ECO: the STATUS select [$read_select getName] reads $select_sources"
}

# The read data of bit 12 comes from an inverter whose input is A0's term in
# complement. Repair on routed wires can fold that inverter into the gate
# ahead of it (a NAND3 on the A0 top of r26); a spare inverter on A0's read
# data then gives the complement.
set read_data [register {u_apb_regs.apb_prdata[12]}]
set read_data_a0 [[$read_data findITerm D] getNet]
set read_driver [[driver_of $read_data_a0] getInst]
if {[string match INV* [[$read_driver getMaster] getName]]} {
  set read_data_n [[$read_driver findITerm A] getNet]
  set read_term "[$read_data_n getName] in complement"
} else {
  set read_data_n "NULL"
  set read_term "[$read_data_a0 getName] from [$read_driver getName], complemented by a spare inverter"
}
note "STATUS logic: reset $reset, clearing write [lmap net $status_write {$net getName}], read select [$read_select getName], read data of bit 12 $read_term"

# SPARES
# The flop is the spare on a pclk leaf nearest the event and the clear, and
# each gate the spare of its master nearest that flop whose inputs are still
# tied, so that the gates come from as few groups as the masters allow. Ties
# and spares are released first.
proc clock_port_of {inst} {
  return [clock_port [[$inst findITerm CLK] getNet]]
}

# The new flag is cleared by the same write with data bit 12. Its terms are
# ANDed again: pairs go into NAND gates, a lone term is taken by its
# complement, and a NOR joins two NAND outputs (an inverter takes one).
set flag [take_spare SDFHx1_ASAP7_75t_R [center_of [list $event $clear_gate]] clock_port_of pclk]
set pair_gates {}
set nand_level {}
set terms $status_write
while {[llength $terms] >= 2} {
  set terms [lassign $terms term_a term_b]
  set gate [take_spare NAND2x1_ASAP7_75t_R [center_of [list $flag]]]
  lappend pair_gates [list $gate $term_a $term_b]
  lappend nand_level $gate
}
if {[llength $terms] == 1 && $nand_level ne {}} {
  set term [lindex $terms 0]
  set complements [carriers [complement [signal_of $term]] [center_of [list $term]]]
  lappend nand_level [lindex $complements 0]
  set terms {}
}
switch [llength $nand_level] {
  0 { set write_gate "NULL" }
  1 { set write_gate [take_spare INVx1_ASAP7_75t_R [center_of [list $flag]]] }
  2 { set write_gate [take_spare NOR2x1_ASAP7_75t_R [center_of [list $flag]]] }
}
set write_data_12 [lindex [carriers {u_apb_regs.pwdata_q[12]} [center_of [list $flag]]] 0]

# keep, the flag held unless cleared, is an AOI of the write, data bit 12 and
# the flag's QN; the next state is an AOI of the event's QN, not keep and the
# reset.
set keep_gate [take_spare AOI21x1_ASAP7_75t_R [center_of [list $flag]]]
set keep_inverter [take_spare INVx1_ASAP7_75t_R [center_of [list $flag]]]
set next_gate [take_spare AOI21x1_ASAP7_75t_R [center_of [list $flag]]]
set read_gate [take_spare OAI21x1_ASAP7_75t_R [center_of [list $flag]]]
if {$read_data_n eq "NULL"} {
  set read_complement [take_spare INVx1_ASAP7_75t_R [center_of [list $read_gate]]]
}
set reset_net [lindex [carriers $reset [center_of [list $next_gate]]] 0]

release_spares

# EDITS

# The flag: set by the event, kept unless a write of one to bit 12 of STATUS
# clears it, and reset with the APB registers. Its QN feeds the gates and still
# its scan successor.
set flag_n [[$flag findITerm QN] getNet]
set index 0
set write_inputs {}
foreach pair $pair_gates {
  lassign $pair gate term_a term_b
  set pair_n [wire_gate $gate eco_b0_clear_pair_${index}_n [list A $term_a B $term_b]]
  lappend write_inputs $pair_n
  incr index
}
if {[llength $nand_level] > [llength $pair_gates]} {
  lappend write_inputs [lindex $nand_level end]
}
if {$write_gate eq "NULL"} {
  set write [lindex $status_write 0]
} else {
  set inputs {}
  foreach pin {A B} input $write_inputs {
    if {$input ne ""} {
      lappend inputs $pin $input
    }
  }
  set write [wire_gate $write_gate eco_b0_clear_write $inputs]
}

set keep [wire_gate $keep_gate eco_b0_overflow_keep [list A1 $write A2 $write_data_12 B $flag_n]]
set keep_n [wire_gate $keep_inverter eco_b0_overflow_keep_n [list A $keep]]
set flag_next [wire_gate $next_gate eco_b0_overflow_next [list A1 $event_n A2 $keep_n B $reset_net]]
connect [$flag findITerm D] $flag_next

# Bit 12 of the read data ORs the flag under the STATUS select into A0's term,
# in place of the inverter, which stays without a load.
if {$read_data_n eq "NULL"} {
  set read_data_n [wire_gate $read_complement eco_b0_read_data_12_n [list A $read_data_a0]]
}
set read_next [wire_gate $read_gate eco_b0_read_data_12 [list A1 $read_select A2 $flag_n B $read_data_n]]
connect [$read_data findITerm D] $read_next

foreach inst $used_spares {
  $inst setDoNotTouch 1
}

# ROUTING
route_eco
check_eco
route_eco_neighbours

# RESULTS
write_eco [list $flag u_apb_regs.overflow]

# TIMING AFTER
report_timing_lines B0
set flag_name [$flag getName]
set read_name [$read_data getName]
tee -file $report_dir/eco_paths.rpt -quiet [list report_checks -path_delay max -corner slow -to [get_pins $flag_name/D] \
  -fields {slew cap fanout} -digits 1]
tee -file $report_dir/eco_paths.rpt -quiet -append [list report_checks -path_delay max -corner slow -to [get_pins $read_name/D] \
  -fields {slew cap fanout} -digits 1]
foreach corner {fast slow} {
  tee -file $report_dir/eco_paths.rpt -quiet -append [list report_checks -path_delay min -corner $corner -to [get_pins $flag_name/D] \
    -digits 1]
  tee -file $report_dir/eco_paths.rpt -quiet -append [list report_checks -path_delay min -corner $corner -to [get_pins $read_name/D] \
    -digits 1]
}
foreach {corner delay} {slow max fast min slow min} {
  foreach pin [list $flag_name/D $read_name/D] {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -to [get_pins $pin]] 0]
    note [format "touched path to %s, %s at the %s corner: %.1f ps" $pin [expr {$delay eq "max" ? "setup" : "hold"}] \
      $corner [get_property $path slack]]
  }
}
tee -file $report_dir/eco_paths.rpt -quiet -append {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1}

if {$m1_changes} {
  error "B0 ECO: $m1_changes vias onto M1 differ from A0"
}
