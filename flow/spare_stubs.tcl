# Every output of a spare gate gets a net of its own with a via onto M1 and
# a stub of M2, so that a metal-only ECO reaches the spare from M2 and leaves
# M1 as it is. Every tied pin gets a via and a stub of its own too.
#
# The outputs' stubs are special wiring. The router moves or drops an ordinary wire of
# a net with one pin to make way for others, while special wiring stays
# where it is and is routed around. It does not count its own faults against
# fixed wire of a net with one pin, though, and left line ends of other nets
# too close to the stubs. So M2 around each such stub is blocked while the
# stage routes, and the blockages are taken out again before the stage writes.
source $flow_dir/stub_blockages.tcl
set stub_via [$stub_tech findVia VIA12]
set STUB_LENGTH 38                  ;# nm, over the minimum area of M2
set STUB_CLEARANCE 80               ;# nm between stubs up to two tracks apart: a blockage and its end gaps

# Places for a via on M2 tracks over the upright bars of a pin, nearest the
# bar's middle first. The A2 bars of AOI21 and OAI21 are 37 nm wide.
proc stub_points {iterm} {
  global stub_tracks
  set points {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    if {[$layer getName] ne "M1" || [$rect dx] < 18 || [$rect dy] < 40} {
      continue
    }
    set x [expr {([$rect xMin] + [$rect xMax]) / 2}]
    set middle [expr {([$rect yMin] + [$rect yMax]) / 2}]
    foreach y $stub_tracks {
      if {$y - 11 >= [$rect yMin] && $y + 11 <= [$rect yMax]} {
        lappend points [list $x $y [expr {abs($y - $middle)}]]
      }
    }
  }
  return [lsort -integer -index 2 $points]
}

# Cells by row, to find the pins that a stub lies over
set stub_rows [dict create]
foreach inst [$stub_block getInsts] {
  dict lappend stub_rows [[$inst getBBox] yMin] $inst
}

# Shapes near a cell: the M1 bars of the other signal pins, and the M2 of
# the pins and obstructions of the cells in its row, each as {x1 y1 x2 y2}
proc near_shapes {inst iterm} {
  global stub_rows
  set box [$inst getBBox]
  set bars {}
  set blocked {}
  foreach other [dict get $stub_rows [$box yMin]] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < [$box xMin] - 200 || [$other_box xMin] > [$box xMax] + 200} {
      continue
    }
    foreach pin [$other getITerms] {
      if {$pin eq $iterm || [[$pin getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      foreach geometry [$pin getGeometries] {
        lassign $geometry layer rect
        if {[$layer getName] eq "M1"} {
          lappend bars [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        } elseif {[$layer getName] eq "M2"} {
          lappend blocked [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    }
    set transform [$other getTransform]
    foreach obstruction [[$other getMaster] getObstructions] {
      if {[$obstruction getTechLayer] ne "NULL" && [[$obstruction getTechLayer] getName] eq "M2"} {
        set rect [$obstruction getBox]
        $transform apply $rect
        lappend blocked [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  return [list $bars $blocked]
}

# Bars that could take a via on the stub's track or the next ones within the
# blockages around it. The router can reach such a pin on another track, so
# they only rank the places.
proc stub_cost {bars y x1 x2} {
  set cost 0
  foreach bar $bars {
    lassign $bar bar_x1 bar_y1 bar_x2 bar_y2
    foreach track [list [expr {$y - 36}] $y [expr {$y + 36}]] {
      if {$bar_y1 <= $track - 11 && $bar_y2 >= $track + 11 && $bar_x2 >= $x1 - 60 && $bar_x1 <= $x2 + 60} {
        incr cost
      }
    }
  }
  return $cost
}

# A stub keeps STUB_CLEARANCE from another on the same or the next track,
# clear of its blockages, and a corner spacing from one two tracks away. The
# cells' M2 stands a track off, or 32 nm beyond the stub's ends, or runs a
# spacing away along the whole stub and 20 nm past it (XOR2x1's inputs).
# A tied pin's stub is a pin of its net while the stage routes, and the
# router counts faults between it and an output's blockages, so the two keep
# the same spacing as from the cells' M2.
proc clear_of {y x1 x2 rect} {
  lassign $rect other_x1 other_y1 other_x2 other_y2
  set beside [expr {$other_y1 < $y + 9 + 20 && $other_y2 > $y - 9 - 20}]
  set spaced [expr {$other_y1 >= $y + 9 + 18 || $other_y2 <= $y - 9 - 18}]
  return [expr {!($beside && $x1 < $other_x2 + 32 && $x2 > $other_x1 - 32
    && !($spaced && $other_x1 <= $x1 - 20 && $other_x2 >= $x2 + 20))}]
}


# Laid stubs by row, as {x1 y1 x2 y2 kind pin}
set stub_laid [dict create]
proc laid_near {y} {
  global stub_laid
  set near {}
  set row [expr {$y / 270}]
  foreach key [list [expr {$row - 1}] $row [expr {$row + 1}]] {
    if {[dict exists $stub_laid $key]} {
      lappend near {*}[dict get $stub_laid $key]
    }
  }
  return $near
}

proc stub_clear {y x1 x2 blocked kind} {
  global STUB_CLEARANCE
  foreach laid [laid_near $y] {
    lassign $laid other_x1 other_y1 other_x2 other_y2 other_kind
    set clearance [expr {$other_y1 < $y + 9 + 54 && $other_y2 > $y - 9 - 54 ? $STUB_CLEARANCE : 20}]
    if {$other_y1 < $y + 9 + 90 && $other_y2 > $y - 9 - 90
        && $x1 < $other_x2 + $clearance && $x2 > $other_x1 - $clearance} {
      return 0
    }
    if {$kind eq "tied" && $other_kind eq "output"} {
      foreach rect [side_blockages $other_x1 $other_x2 [expr {$other_y1 + 9}]] {
        if {![clear_of $y $x1 $x2 $rect]} {
          return 0
        }
      }
    } elseif {$kind eq "output" && $other_kind eq "tied"} {
      foreach rect [side_blockages $x1 $x2 $y] {
        if {![clear_of [expr {$other_y1 + 9}] $other_x1 $other_x2 $rect]} {
          return 0
        }
      }
    }
  }
  foreach rect $blocked {
    if {![clear_of $y $x1 $x2 $rect]} {
      return 0
    }
  }
  return 1
}

# The clear places of a pin's stub, cheapest first. The stub's M2 runs from
# the via towards the middle of its cell, so that it lies over its own cell
# rather than a neighbour's pins, or else either way.
proc stub_options {inst iterm kind} {
  global STUB_LENGTH
  set box [$inst getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  lassign [near_shapes $inst $iterm] bars blocked
  set options {}
  set rank 0
  foreach point [stub_points $iterm] {
    lassign $point x y
    set inward [expr {$x > $center ? [list [expr {$x + 14 - $STUB_LENGTH}] [expr {$x + 14}]] \
      : [list [expr {$x - 14}] [expr {$x - 14 + $STUB_LENGTH}]]}]
    foreach span [list $inward [list [expr {$x - $STUB_LENGTH / 2}] [expr {$x + $STUB_LENGTH / 2}]] \
        [list [expr {$x - 14}] [expr {$x - 14 + $STUB_LENGTH}]] [list [expr {$x + 14 - $STUB_LENGTH}] [expr {$x + 14}]]] {
      lassign $span x1 x2
      if {![stub_clear $y $x1 $x2 $blocked $kind]} {
        continue
      }
      lappend options [list $x $y $x1 $x2 [expr {[stub_cost $bars $y $x1 $x2] * 100 + [incr rank]}]]
    }
  }
  return [lsort -integer -index 4 $options]
}

# STUBS
# The router used to reach a spare's tied inputs itself and could join the
# vias of two neighbouring inputs on one M2 track 54 nm apart (the poly
# pitch). Once a B0 ECO puts the two inputs on different nets, that wire is
# cut between the vias and leaves line ends 26 nm apart, under the 31 nm
# end-to-end rule of M2. Each tied input therefore gets its own via and a
# 38 nm stub laid under the same rule as the outputs' stubs: 80 nm from any
# other stub on its own or the next track and 20 nm from one two tracks
# away. The tie cell's output gets one too, since the router could otherwise
# put its via just as near an input's. Inputs with M2 of their own (XOR2x1,
# the flop's D) stay on the tie net and are reached on that M2.
# Outputs that drive nothing: the scan flops' outputs feed the chain and have
# wires of their own.
proc free_outputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && ($net eq "NULL" || [llength [$net getITerms]] == 1)} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Pins are laid together, the one with fewest places first, and the search
# goes back where a later pin finds no place. Each laid stub keeps its pin.
set pin_kind [dict create]
proc lay_pins {pins} {
  global stub_laid pin_kind
  if {$pins eq {}} {
    return {}
  }
  set first {}
  foreach iterm $pins {
    set options [stub_options [$iterm getInst] $iterm [dict get $pin_kind $iterm]]
    if {$first eq {} || [llength $options] < [llength $first_options]} {
      set first $iterm
      set first_options $options
    }
  }
  set others [lsearch -all -inline -not -exact $pins $first]
  foreach option $first_options {
    lassign $option x y x1 x2
    set row [expr {$y / 270}]
    dict lappend stub_laid $row [list $x1 [expr {$y - 9}] $x2 [expr {$y + 9}] [dict get $pin_kind $first] $first]
    set rest [lay_pins $others]
    if {$rest ne "none"} {
      return [concat [list [list $first $x $y $x1 $x2]] $rest]
    }
    dict set stub_laid $row [lrange [dict get $stub_laid $row] 0 end-1]
  }
  return none
}

# An output's stub is special wiring of its own net.
proc lay_output {inst iterm x y x1 x2} {
  global stub_block stub_m2 stub_via
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    regexp {^spare_(.*)$} [$inst getName] -> index
    set net [odb::dbNet_create $stub_block spare_out_net_$index]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect $net
    $inst setDoNotTouch $held
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $stub_m2 $x1 [expr {$y - 9}] $x2 [expr {$y + 9}] NONE
  odb::dbSBox_create $swire $stub_via $x $y NONE
  $net setSpecial
  block_stub $x1 $x2 $y
}

# While the stage routes, a tied pin leaves its tie net, and the stub's M2
# stands in for it as a pin of the net, so that the router joins the stubs
# from M2 and draws no via onto M1 of its own. A tie net that is routed
# already loses its wire first.
set tied_stubs {}
proc lay_tied {inst iterm x y x1 x2} {
  global stub_block stub_m2 tied_stubs
  set net [$iterm getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set held [$inst isDoNotTouch]
  set net_held [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  set bterm [odb::dbBTerm_create $net spare_tie_stub_[llength $tied_stubs]]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $stub_m2 $x1 [expr {$y - 9}] $x2 [expr {$y + 9}]
  $bpin setPlacementStatus FIRM
  $inst setDoNotTouch $held
  $net setDoNotTouch $net_held
  lappend tied_stubs [list $iterm $net $bterm $x $y $x1 $x2]
}

# Cells are laid one by one. Where a cell finds no places, the spares beside
# it in its row that are laid already give theirs up, and all are laid again
# together.
set m2_count 0
set plan [dict create]
foreach inst [$stub_block getInsts] {
  if {![regexp {^spare_([0-9]+_[0-9]+|tie_[0-9]+)$} [$inst getName]]} {
    continue
  }
  set pins {}
  foreach iterm [free_outputs $inst] {
    dict set pin_kind $iterm output
    lappend pins $iterm
  }
  foreach iterm [tied_pins $inst] {
    if {[has_m2 $iterm]} {
      block_m1_access $iterm
      incr m2_count
    } else {
      dict set pin_kind $iterm tied
      lappend pins $iterm
    }
  }
  set laid [lay_pins $pins]
  if {$laid eq "none"} {
    set box [$inst getBBox]
    dict for {row items} $stub_laid {
      set kept {}
      foreach item $items {
        set other_box [[[lindex $item 5] getInst] getBBox]
        if {[$other_box yMin] == [$box yMin] && [$other_box xMax] >= [$box xMin] - 400 && [$other_box xMin] <= [$box xMax] + 400} {
          lappend pins [lindex $item 5]
          dict unset plan [lindex $item 5]
        } else {
          lappend kept $item
        }
      }
      dict set stub_laid $row $kept
    }
    set laid [lay_pins $pins]
    if {$laid eq "none"} {
      error "Spare stubs: no places for the stubs of [$inst getName] and the spares beside it"
    }
  }
  foreach stub $laid {
    dict set plan [lindex $stub 0] [lrange $stub 1 end]
  }
}

set stub_count 0
dict for {iterm place} $plan {
  if {[dict get $pin_kind $iterm] eq "output"} {
    lay_output [$iterm getInst] $iterm {*}$place
    incr stub_count
  } else {
    lay_tied [$iterm getInst] $iterm {*}$place
  }
}
puts "Spare stubs: $stub_count outputs, [llength $tied_stubs] tied pins, $m2_count tied inputs on M2 of their own"

# After detailed routing each pin joins its tie net again, and the net's wire
# takes the via and the stub, which the router then keeps as routed wire of
# the net. A stub that the route does not reach is an error.
proc join_tied_pins {} {
  global tied_stubs stub_m2 stub_via
  set tech [ord::get_db_tech]
  set encoder [odb::dbWireEncoder]
  set shape [odb::dbShape]
  set unreached {}
  foreach stub $tied_stubs {
    lassign $stub iterm net bterm x y x1 x2
    set reached 0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set itr [odb::dbWireShapeItr]
      $itr begin $wire
      while {!$reached && [$itr next $shape]} {
        set box [$shape getBox]
        set layer [expr {[$shape isVia] ? [[$shape getTechVia] getBottomLayer] : [$shape getTechLayer]}]
        if {[$layer getName] eq "M2" && [$box xMin] <= $x2 && [$box xMax] >= $x1
            && [$box yMin] <= $y + 9 && [$box yMax] >= $y - 9} {
          set reached 1
        }
      }
    }
    if {!$reached} {
      lappend unreached [$bterm getName]
    }
  }
  if {$unreached ne {}} {
    error "Spare stubs: [llength $unreached] stubs of tied pins are not reached by their nets' routes: [lrange $unreached 0 19]"
  }
  foreach stub $tied_stubs {
    lassign $stub iterm net bterm x y x1 x2
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    set net_held [$net isDoNotTouch]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    odb::dbBTerm_destroy $bterm
    $iterm connect $net
    $inst setDoNotTouch $held
    $net setDoNotTouch $net_held
    $encoder append [$net getWire]
    $encoder newPath [$tech findLayer M1] ROUTED
    $encoder addPoint $x $y
    $encoder addTechVia $stub_via
    $encoder newPath $stub_m2 ROUTED
    $encoder addPoint [expr {$x1 + 9}] $y
    $encoder addPoint [expr {$x2 - 9}] $y
    $encoder end
  }
  puts "Spare stubs: [llength $tied_stubs] of [llength $tied_stubs] tied pins reached on their stubs"
}

# CHECK
# After routing, every signal pin of a spare cell has a via onto M1 inside
# the pin on its own net, or one of the cell's own under an M2 pin, and no two
# pins of a tie net have their vias too near on one track. The blockages then
# go.
proc m1_via_points {net} {
  set points {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shape [odb::dbShape]
    set itr [odb::dbWireShapeItr]
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia] && [[[$shape getTechVia] getBottomLayer] getName] eq "M1"} {
        set box [$shape getBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] && [$sbox getTechVia] ne "NULL" && [[[$sbox getTechVia] getBottomLayer] getName] eq "M1"} {
        set box [$sbox getBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  return $points
}

# Vias onto M1 of one tie net on different pins stand TIE_VIA_GAP apart or
# more on a track, so that a B0 ECO can cut the wire between them and keep
# its 36 nm gap between the stub ends. Pairs nearer than that are returned.
set TIE_VIA_GAP 64                  ;# nm: the via's 28 nm of M2 and the 36 nm gap
proc near_tie_vias {} {
  global stub_block TIE_VIA_GAP
  set near {}
  foreach net [$stub_block getNets] {
    if {![string match spare_tie_net_* [$net getName]]} {
      continue
    }
    set vias {}
    foreach point [m1_via_points $net] {
      lassign $point x y
      set owner {}
      foreach iterm [$net getITerms] {
        foreach geometry [$iterm getGeometries] {
          lassign $geometry layer rect
          if {[$layer getName] eq "M1" && $x >= [$rect xMin] && $x <= [$rect xMax] && $y >= [$rect yMin] && $y <= [$rect yMax]} {
            set owner [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
          }
        }
      }
      lappend vias [list $x $y $owner]
    }
    foreach first $vias {
      lassign $first x y owner
      foreach second $vias {
        lassign $second other_x other_y other_owner
        if {$other_y == $y && $other_x > $x && $other_x - $x < $TIE_VIA_GAP && $other_owner ne $owner} {
          lappend near "$owner and $other_owner at [expr {$other_x - $x}] nm"
        }
      }
    }
  }
  return $near
}

proc finish_spare_stubs {} {
  global stub_block TIE_VIA_GAP
  set pins 0
  set missing {}
  foreach inst [$stub_block getInsts] {
    if {![regexp {^spare_[0-9]+_[0-9]+$} [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      set found 0
      foreach geometry [$iterm getGeometries] {
        if {[[lindex $geometry 0] getName] eq "V1"} {
          set found 1
        }
      }
      if {$net ne "NULL" && !$found} {
        foreach point [m1_via_points $net] {
          lassign $point x y
          foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {[$layer getName] eq "M1" && $x >= [$rect xMin] && $x <= [$rect xMax] && $y >= [$rect yMin] && $y <= [$rect yMax]} {
              set found 1
            }
          }
        }
      }
      if {!$found} {
        lappend missing [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  puts "Spare stubs: [expr {$pins - [llength $missing]}] of $pins spare pins have a via onto M1"
  if {$missing ne {}} {
    error "Spare stubs: no via onto M1 at [llength $missing] spare pins: [lrange $missing 0 19]"
  }
  set near [near_tie_vias]
  puts "Spare stubs: [llength $near] pairs of tie vias on different pins nearer than $TIE_VIA_GAP nm on one M2 track"
  if {$near ne {}} {
    error "Spare stubs: tie vias too near for a B0 ECO to part them: [lrange $near 0 9]"
  }
  open_stub_blockages
}
