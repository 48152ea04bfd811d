set eco_script_dir [file dirname [info script]]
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
# buffers and inverters, with a ! for each inversion: !u_apb_regs.aborted is
# the QN pin of that register.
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

# TIMING
# The worst path of each named group, one line each
proc note_worst_paths {label named_paths} {
  foreach {name paths} $named_paths {
    set path [lindex $paths 0]
    note [format "%s, %s: %.1f ps, from %s to %s" $label $name [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

proc read_parasitics {file} {
  global corners
  foreach corner $corners {
    read_spef -corner $corner $file
  }
}

# CELLS OF A0
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# SPARES
# The nearest free spare of a master, or of any master of a list, free while
# its inputs other than clock and scan are tied. Where clock_of is given, it
# is a proc that names the clock of a cell, and only a spare on clock is
# taken.
set used_spares {}
proc take_spare {masters near {clock_of {}} {clock {}}} {
  global used_spares block
  lassign $near x y
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ni $masters || $inst in $used_spares} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}
          && ([$iterm getNet] eq "NULL" || ![string match spare_tie_net_* [[$iterm getNet] getName]])} {
        set free 0
      }
    }
    if {!$free || ($clock_of ne {} && [$clock_of $inst] ne $clock)} {
      continue
    }
    lassign [$inst getLocation] ix iy
    lappend candidates [list $inst [expr {abs($ix - $x) + abs($iy - $y)}]]
  }
  set best "NULL"
  set passed {}
  foreach candidate [lsort -integer -index 1 $candidates] {
    lassign $candidate inst distance
    if {[cramped_inputs $inst] eq {}} {
      set best $inst
      break
    }
    lappend passed [$inst getName]
  }
  if {$best eq "NULL"} {
    error "B0 ECO: no free spare [join $masters { or }]"
  }
  lappend used_spares $best
  note [format "spare %s (%s) at %.2f %.2f um, %.1f um from the point it was sought at" [$best getName] [[$best getMaster] getName] \
    [microns [lindex [$best getLocation] 0]] [microns [lindex [$best getLocation] 1]] [microns $distance]]
  if {$passed ne {}} {
    note "  nearer spares passed over for cramped inputs: $passed"
  }
  return $best
}

# A0's tie wire can join the vias onto M1 of two neighbouring inputs on one M2
# track. Once the inputs take different nets that wire is cut between the
# vias, and vias 54 nm apart leave the two ends 26 nm apart, under the
# end-of-line spacing of M2, where the scratch route also shorted a new via.
# The inputs of a spare whose vias stand that close to another pin's are
# returned, and such a spare is passed over.
set tie_vias [dict create]
proc cramped_inputs {inst} {
  global tie_vias STUB_END_GAP
  set cramped {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {![dict exists $tie_vias $net]} {
      dict set tie_vias $net [lindex [wire_shapes $net] 0]
    }
    set vias [dict get $tie_vias $net]
    foreach via $vias {
      lassign $via name x y
      if {![pin_at $iterm $x $y]} {
        continue
      }
      foreach other $vias {
        lassign $other other_name other_x other_y
        if {$other_y == $y && abs($other_x - $x) - 28 < $STUB_END_GAP && ![pin_at $iterm $other_x $other_y]} {
          lappend cramped [[$iterm getMTerm] getName]
        }
      }
    }
  }
  return [lsort -unique $cramped]
}

# The mean place of nets (by their drivers), pins and cells
proc center_of {objects} {
  set x 0
  set y 0
  foreach object $objects {
    if {[string match *dbNet $object]} {
      set object [driver_of $object]
    }
    if {[string match *dbITerm $object]} {
      set object [$object getInst]
    }
    lassign [$object getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  return [list [expr {$x / [llength $objects]}] [expr {$y / [llength $objects]}]]
}

# The spares taken and their tie nets lose their do-not-touch for the edits.
proc release_spares {} {
  global used_spares tie_nets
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
}

# EDITS
# Each net keeps a list of the pins that it had in A0, which tells later whose
# vias its wire holds.
set touched {}
set pins_before {}
proc remember {net} {
  global touched pins_before
  if {![dict exists $pins_before [$net getName]]} {
    dict set pins_before [$net getName] [$net getITerms]
  }
  lappend touched $net
}

# The gates that A0 keeps for this change are dont_touch, which bars a change
# of their pins as well, so the flag is lifted for the edit and put back.
proc connect {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    remember [$iterm getNet]
    $iterm disconnect
  }
  remember $net
  $iterm connect $net
  $inst setDoNotTouch $kept
}

proc new_net {name} {
  global block
  if {[$block findNet $name] ne "NULL"} {
    error "B0 ECO: net $name is there already"
  }
  return [odb::dbNet_create $block $name]
}

# A gate's inputs by pin, then its output Y on a new net, which is returned
proc wire_gate {gate output inputs} {
  set net [new_net $output]
  foreach {pin input} $inputs {
    connect [$gate findITerm $pin] $input
  }
  connect [$gate findITerm Y] $net
  return $net
}

# VIAS ONTO M1
# Each via onto M1 as {via x y} at its origin, from a net's wire and special
# wiring (the spare stubs of A0), and the M2 rectangles of both.
set m1_layer [[ord::get_db_tech] findLayer M1]
set m2_layer [[ord::get_db_tech] findLayer M2]
set wire_shape [odb::dbShape]
proc add_via_shapes {via box vias_name rects_name} {
  upvar $vias_name vias $rects_name rects
  set via_box [$via getBBox]
  set x [expr {[$box xMin] - [$via_box xMin]}]
  set y [expr {[$box yMin] - [$via_box yMin]}]
  if {[[$via getBottomLayer] getName] eq "M1"} {
    lappend vias [list [$via getName] $x $y]
  }
  foreach via_rect [$via getBoxes] {
    if {[$via_rect getTechLayer] ne "NULL" && [[$via_rect getTechLayer] getName] eq "M2"} {
      lappend rects [list [expr {$x + [$via_rect xMin]}] [expr {$y + [$via_rect yMin]}] \
        [expr {$x + [$via_rect xMax]}] [expr {$y + [$via_rect yMax]}]]
    }
  }
}

proc wire_shapes {net} {
  global wire_shape
  set vias {}
  set rects {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set itr [odb::dbWireShapeItr]
    $itr begin $wire
    while {[$itr next $wire_shape]} {
      set box [$wire_shape getBox]
      if {[$wire_shape isVia]} {
        add_via_shapes [$wire_shape getTechVia] $box vias rects
      } elseif {[[$wire_shape getTechLayer] getName] eq "M2"} {
        lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        if {[$sbox getTechVia] ne "NULL"} {
          add_via_shapes [$sbox getTechVia] [$sbox getBox] vias rects
        }
      } elseif {[[$sbox getTechLayer] getName] eq "M2"} {
        set box [$sbox getBox]
        lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [list [lsort -unique $vias] $rects]
}

proc all_m1_vias {} {
  global block
  set found {}
  foreach net [$block getNets] {
    foreach via [lindex [wire_shapes $net] 0] {
      dict lappend found $via [$net getName]
    }
  }
  return $found
}

proc pin_at {iterm x y} {
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    if {[$layer getName] eq "M1" && $x >= [$rect xMin] && $x <= [$rect xMax] && $y >= [$rect yMin] && $y <= [$rect yMax]} {
      return 1
    }
  }
  return 0
}

# The M2 of A0 along a track on either side of a via: the span of the M2
# shapes of the wire that join the via's own.
proc m2_span {x y rects} {
  set low [expr {$x - 14}]
  set high [expr {$x + 14}]
  set grown 1
  while {$grown} {
    set grown 0
    foreach rect $rects {
      lassign $rect x1 y1 x2 y2
      if {$y1 <= $y - 9 && $y2 >= $y + 9 && $x1 <= $high && $x2 >= $low && ($x1 < $low || $x2 > $high)} {
        set low [expr {min($low, $x1)}]
        set high [expr {max($high, $x2)}]
        set grown 1
      }
    }
  }
  return [list $low $high]
}

# The stubs of the vias on one span of A0, as {x net x1 x2} sorted by x. Each
# run of vias of one net keeps the span up to STUB_REACH beyond its vias, and
# up to the middle of the gap to the next run of another net, which leaves
# STUB_END_GAP between the two ends.
set STUB_MIN_LENGTH 37
set STUB_END_GAP 36
set STUB_REACH 45
proc span_stubs {low high vias} {
  global STUB_MIN_LENGTH STUB_END_GAP STUB_REACH
  set vias [lsort -integer -index 0 $vias]
  set runs {}
  foreach via $vias {
    lassign $via x net
    if {$runs ne {} && [lindex $runs end 0] eq $net} {
      lset runs end 2 $x
    } else {
      lappend runs [list $net $x $x]
    }
  }
  set starts [list $low]
  set ends {}
  for {set index 0} {$index < [llength $runs] - 1} {incr index} {
    set left [expr {[lindex $runs $index 2] + 14}]
    set right [expr {[lindex $runs [expr {$index + 1}] 1] - 14}]
    set cut [expr {($left + $right - $STUB_END_GAP) / 2}]
    lappend ends [expr {max($left, $cut)}]
    lappend starts [expr {min($right, $cut + $STUB_END_GAP)}]
  }
  lappend ends $high
  set stubs {}
  set short 0
  foreach run $runs start $starts end $ends {
    set start [expr {max($start, [lindex $run 1] - $STUB_REACH)}]
    set end [expr {min($end, [lindex $run 2] + $STUB_REACH)}]
    if {$end - $start < $STUB_MIN_LENGTH} {
      incr short
    }
    foreach via $vias {
      if {[lindex $via 1] eq [lindex $run 0] && [lindex $via 0] >= [lindex $run 1] && [lindex $via 0] <= [lindex $run 2]} {
        lappend stubs [list [lindex $via 0] [lindex $run 0] $start $end]
      }
    }
  }
  return [list $stubs $short]
}

# ROUTING
# Every pin of a touched net keeps each via onto M1 that A0 gave it, with a
# stub of M2, whatever net the pin is on now. The router joins the stubs from
# M2 up in a scratch session read from the DEF, where every other net is held
# as special wiring. The session's wires are then replayed here onto the
# stubs.
proc route_eco {} {
  global block touched pins_before eco_dir report_dir m1_layer m2_layer eco_script_dir
  set touched [lsort -unique $touched]

  # Pins and their nets in A0
  set a0_net [dict create]
  foreach net $touched {
    set name [$net getName]
    if {[dict exists $pins_before $name]} {
      foreach iterm [dict get $pins_before $name] {
        dict set a0_net $iterm $net
      }
    }
  }

  # Stubs of every via onto M1 of the touched nets' A0 wires
  set a0_shapes [dict create]
  foreach net $touched {
    dict set a0_shapes $net [wire_shapes $net]
  }
  set held_vias {}
  set spans [dict create]
  set m2_pins {}
  foreach net $touched {
    foreach iterm [$net getITerms] {
      set source [expr {[dict exists $a0_net $iterm] ? [dict get $a0_net $iterm] : $net}]
      if {![dict exists $a0_shapes $source]} {
        dict set a0_shapes $source [wire_shapes $source]
      }
      lassign [dict get $a0_shapes $source] vias rects
      set via_count 0
      foreach via $vias {
        lassign $via via_name x y
        if {[pin_at $iterm $x $y]} {
          lassign [m2_span $x $y $rects] low high
          dict lappend spans [list $source $y $low $high] [list $x [$net getName] $iterm $via_name]
          lappend held_vias [list $source $via]
          incr via_count
        }
      }
      if {$via_count == 0} {
        lappend m2_pins [list $net $iterm]
      }
    }
  }
  set stub_list [dict create]
  foreach net $touched {
    dict set stub_list [$net getName] {}
  }

  # A pin without a via onto M1 in A0 that has M2 of its own (XOR2x1's
  # inputs, say) is reached on that M2 as in A0, and its M2 stands in for it
  # as a stub without a via. Left to the router, it would get a new via.
  set m2_pin_count 0
  foreach item $m2_pins {
    lassign $item net iterm
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] ne "M2"} {
        continue
      }
      if {[$rect dy] != 18} {
        error "B0 ECO: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has M2 that is not one track wide"
      }
      set y [expr {([$rect yMin] + [$rect yMax]) / 2}]
      dict lappend stub_list [$net getName] [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {} {} $y [$rect xMin] [$rect xMax]]
      incr m2_pin_count
    }
  }
  set short 0
  dict for {span vias} $spans {
    lassign $span source y low high
    set vias [lsort -integer -index 0 $vias]
    lassign [span_stubs $low $high $vias] stubs span_short
    incr short $span_short
    foreach stub $stubs via $vias {
      lassign $stub x name x1 x2
      lassign $via x name iterm via_name
      dict lappend stub_list $name [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $via_name $x $y $x1 $x2]
    }
  }
  global held_m1_vias
  set held_m1_vias [lsort -unique [lmap item $held_vias {lindex $item 1}]]
  set lost {}
  dict for {net shapes} $a0_shapes {
    foreach via [lindex $shapes 0] {
      if {[lsearch -exact $held_vias [list $net $via]] < 0} {
        lappend lost "[$net getName] [lindex $via 0] at [microns [lindex $via 1]] [microns [lindex $via 2]]"
      }
    }
  }
  if {$lost ne {}} {
    error "B0 ECO: vias onto M1 on no pin of a touched net: $lost"
  }
  note "[llength $touched] nets routed again, [llength $held_vias] vias onto M1 held with stubs, $short stubs under the minimum length of M2, $m2_pin_count pins reached on their own M2"

  # A spare output's own net of A0 is left without pins once the output
  # drives its new net.
  foreach net $touched {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict unset stub_list [$net getName]
      note "net [$net getName] has no pins left and is removed"
      odb::dbNet_destroy $net
    }
  }
  set touched [lmap name [dict keys $stub_list] {$block findNet $name}]

  # The touched nets keep only their stubs.
  set encoder [odb::dbWireEncoder]
  set tech [ord::get_db_tech]
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    set net_stubs [lmap stub [dict get $stub_list [$net getName]] {expr {[lindex $stub 2] eq "" ? [continue] : $stub}}]
    if {$net_stubs ne {}} {
      $encoder begin [odb::dbWire_create $net]
      foreach stub $net_stubs {
        lassign $stub inst pin via_name x y x1 x2
        $encoder newPath $m1_layer ROUTED
        $encoder addPoint $x $y
        $encoder addTechVia [$tech findVia $via_name]
        $encoder newPath $m2_layer ROUTED
        $encoder addPoint [expr {$x1 + 9}] $y
        $encoder addPoint [expr {$x2 - 9}] $y
      }
      $encoder end
    }
  }

  # Scratch session
  write_def $eco_dir/eco_edit.def
  set file [open $eco_dir/eco_nets.tcl w]
  dict for {name net_stubs} $stub_list {
    puts $file [list $name $net_stubs]
  }
  close $file
  file delete $eco_dir/eco_wires.tcl
  if {[catch {exec {*}$::env(PNR) $eco_script_dir/route_held.tcl > $eco_dir/logs/route_held.log 2>@1} message]} {
    error "B0 ECO: the scratch routing session failed, see $eco_dir/logs/route_held.log: $message"
  }
  set file [open $eco_dir/eco_wires.tcl]
  set routed [read $file]
  close $file

  # Replay: each routed net is drawn again from its stubs and the session's
  # wires, with the routed M2 on a stub's track taken into the stub.
  set merged 0
  foreach {name steps} $routed {
    set net [$block findNet $name]
    if {$steps eq {}} {
      continue
    }
    lassign [stub_chains $name [dict get $stub_list $name] $steps] steps net_merged
    incr merged $net_merged
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $encoder begin [odb::dbWire_create $net]
    set ids [dict create]
    foreach step $steps {
      set args [lassign $step kind]
      switch $kind {
        path {
          lassign $args layer type
          $encoder newPath [$tech findLayer $layer] $type
        }
        junction {
          lassign $args junction layer type
          $encoder newPath [dict get $ids $junction] $type
        }
        short {
          lassign $args junction layer type
          $encoder newPathShort [dict get $ids $junction] [$tech findLayer $layer] $type
        }
        point {
          lassign $args id x y
          dict set ids $id [$encoder addPoint $x $y]
        }
        point_ext {
          lassign $args id x y extension
          dict set ids $id [$encoder addPoint $x $y $extension]
        }
        tech_via {
          lassign $args id via_name
          dict set ids $id [$encoder addTechVia [$tech findVia $via_name]]
        }
        rect {
          $encoder addRect {*}$args
        }
      }
    }
    $encoder end
  }
  note "$merged routed M2 segments on stub tracks taken into the stubs"
  foreach net $::tie_nets {
    $net setDoNotTouch 1
  }
}

# STUBS AND ROUTED WIRE TOGETHER
# The extraction reads the DEF's wires by their geometry. Where the router
# ran M2 along a stub of its own net, or put a via onto it between the
# stub's ends, the overlapping shapes left two pins on a stub as an island in
# extraction (net _13143_ of the B0 top in r22). So each stub is drawn once,
# as a chain of M2 segments that ends at every via onto it, and the routed M2
# segments on its track that overlap it are taken into the chain. Returns the
# steps that draw the net, the vias onto M1 and the chains first, and the
# count of routed segments taken in.
proc stub_chains {name net_stubs steps} {
  # The session's wire as paths of one segment, via or patch each
  set paths {}
  foreach step $steps {
    if {[lindex $step 0] in {junction short}} {
      error "B0 ECO: the routed wire of $name branches at a junction, which the stubs cannot take in"
    }
    if {[lindex $step 0] eq "path"} {
      lappend paths [list $step]
    } else {
      lset paths end [concat [lindex $paths end] [list $step]]
    }
  }

  # Spans: {y low high} -> x of every via on it
  set vias {}
  set spans [dict create]
  foreach stub $net_stubs {
    lassign $stub inst pin via_name x y x1 x2
    if {$via_name eq ""} {
      continue
    }
    lappend vias [list $via_name $x $y]
    dict lappend spans [list $y [expr {$x1 + 9}] [expr {$x2 - 9}]] $x
  }

  set tech [ord::get_db_tech]
  set chain_steps {}
  set taken 0
  set id 0
  foreach via $vias {
    lassign $via via_name x y
    lappend chain_steps [list path M1 ROUTED] [list point s[incr id] $x $y] [list tech_via s[incr id] $via_name]
  }
  dict for {span points} $spans {
    lassign $span y low high
    set grown 1
    while {$grown} {
      set grown 0
      set kept {}
      foreach path $paths {
        lassign $path head first second
        set layer [lindex $head 1]
        if {$layer eq "M2" && [llength $path] == 3 && [lindex $first 0] eq "point" && [lindex $second 0] eq "point" \
            && [lindex $first 3] == $y && [lindex $second 3] == $y} {
          set a [expr {min([lindex $first 2], [lindex $second 2])}]
          set b [expr {max([lindex $first 2], [lindex $second 2])}]
          if {$b >= $low && $a <= $high} {
            set low [expr {min($low, $a)}]
            set high [expr {max($high, $b)}]
            lappend points $a $b
            incr taken
            set grown 1
            continue
          }
        }
        lappend kept $path
      }
      set paths $kept
    }
    foreach path $paths {
      lassign $path head first second
      if {[llength $path] == 3 && [lindex $first 0] eq "point" && [lindex $second 0] eq "tech_via"} {
        set via [$tech findVia [lindex $second 2]]
        set x [lindex $first 2]
        if {[[$via getBottomLayer] getName] eq "M2" && [lindex $first 3] == $y && $x > $low && $x < $high} {
          lappend points $x
        }
      }
    }
    set points [lsort -integer -unique [concat $low $high [lmap x $points {expr {$x > $low && $x < $high ? $x : [continue]}}]]]
    for {set index 1} {$index < [llength $points]} {incr index} {
      lappend chain_steps [list path M2 ROUTED] [list point s[incr id] [lindex $points [expr {$index - 1}]] $y] \
        [list point s[incr id] [lindex $points $index] $y]
    }
  }
  return [list [concat $chain_steps {*}$paths] $taken]
}

# CHECKS
# Every via onto M1 of the touched nets stands where it stood in A0, and no
# other is added; the other nets' wires are as in A0.
proc check_eco {} {
  global touched held_m1_vias report_dir
  set after {}
  foreach net $touched {
    lappend after {*}[lindex [wire_shapes $net] 0]
  }
  set after [lsort -unique $after]
  set gone {}
  foreach via $held_m1_vias {
    if {[lsearch -exact $after $via] < 0} {
      lappend gone $via
    }
  }
  set new {}
  foreach via $after {
    if {[lsearch -exact $held_m1_vias $via] < 0} {
      lappend new $via
    }
  }
  note "vias onto M1 of the touched nets: [llength $held_m1_vias] in A0, [llength $gone] gone, [llength $new] new"
  foreach via [concat $gone $new] {
    lassign $via name x y
    note "  [expr {$via in $gone ? "gone" : "new"}]: $name at [microns $x] [microns $y]"
  }
  note "antenna violations: [check_antennas -report_file $report_dir/eco.antenna.rpt]"
  run_hook eco_checks
  check_cells
  global m1_changes
  set m1_changes [expr {[llength $gone] + [llength $new]}]
}

# CELLS AFTER THE ECO
proc check_cells {} {
  global block cells_before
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
}

# DATABASE, DEF, NETLIST AND PARASITICS
# The layout is written ahead of extraction, which drops the router's patches.
# The equivalence job pairs registers by name, so each spare flop is listed
# with the register that it holds.
proc write_eco {spare_registers} {
  global eco_dir platform_dir FILL_CELLS
  write_db $eco_dir/eco.odb
  write_def $eco_dir/eco.def
  write_verilog -remove_cells [concat $FILL_CELLS TAPCELL_ASAP7_75t_R] $eco_dir/eco.v

  set file [open $eco_dir/eco_registers.tsv w]
  foreach {spare register} $spare_registers {
    puts $file "[$spare getName]\t$register"
  }
  close $file

  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $eco_dir/eco.spef
  read_parasitics $eco_dir/eco.spef
}

# Violations in a rule report of the router; a missing report is an error.
proc rule_violations {report} {
  if {![file exists $report]} {
    error "B0 ECO: no rule report $report"
  }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

# NEIGHBOURS
# The router can leave a rule violation between a touched net and a net that
# it did not route: on the A0 top of r26, a corner spacing and an end-of-line
# spacing on M2 on each side of a clearing-write net, which sign-off's routing
# check fails. Such neighbours are routed again with the touched nets, each
# from its own vias onto M1, and the checks are made again.
proc violation_neighbours {report} {
  global touched block
  if {![file exists $report]} {
    error "B0 ECO: no rule report $report"
  }
  set names [lmap net $touched {$net getName}]
  set file [open $report]
  set text [read $file]
  close $file
  set found {}
  foreach {line srcs} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $srcs] {
      lappend nets $name
    }
    set inside [lmap name $nets {expr {$name in $names ? $name : [continue]}}]
    if {$inside eq {}} {
      continue
    }
    foreach name $nets {
      if {$name ni $names && $name ni {VDD VSS}} {
        lappend found $name
      }
    }
  }
  return [lmap name [lsort -unique $found] {$block findNet $name}]
}

proc route_eco_neighbours {} {
  global report_dir touched pins_before m1_changes
  set neighbours [violation_neighbours $report_dir/eco.drc.rpt]
  if {$neighbours eq {}} {
    note "no net outside the change is in a rule violation with it"
    return
  }
  note "routed again beside the change, in a rule violation with it: [lmap net $neighbours {$net getName}]"
  # Only the neighbours are routed, with the change's wires standing.
  set change $touched
  set change_m1 $m1_changes
  set touched {}
  foreach net $neighbours {
    remember $net
  }
  route_eco
  check_eco
  set m1_changes [expr {$change_m1 + $m1_changes}]
  set touched [lsort -unique [concat $change $touched]]
}
