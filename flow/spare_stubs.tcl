# Every output of a spare gate gets a net of its own with a via onto M1 and
# a stub of M2, so that a metal-only ECO reaches the spare from M2 and leaves
# M1 as it is. The inputs get theirs from the routes of the tie nets.
#
# The stubs are special wiring. The router moves or drops an ordinary wire of
# a net with one pin to make way for others, while special wiring stays
# where it is and is routed around. It does not count its own faults against
# fixed wire of a net with one pin, though, and left line ends of other nets
# too close to the stubs. So M2 around each stub is blocked while the stage
# routes, and the blockages are taken out again before the stage writes.
set stub_block [ord::get_db_block]
set stub_tech [ord::get_db_tech]
set stub_m2 [$stub_tech findLayer M2]
set stub_via [$stub_tech findVia VIA12]
set stub_tracks [lsort -integer [[$stub_block findTrackGrid $stub_m2] getGridY]]
set STUB_LENGTH 38                  ;# nm, over the minimum area of M2
set STUB_CLEARANCE 80               ;# nm between stubs up to two tracks apart: a blockage and its end gaps

# Places for a via on M2 tracks over the upright bars of a pin, nearest the
# bar's middle first
proc stub_points {iterm} {
  global stub_tracks
  set points {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    if {[$layer getName] ne "M1" || [$rect dx] != 18 || [$rect dy] < 40} {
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
set stub_laid {}
proc stub_clear {y x1 x2 blocked} {
  global stub_laid STUB_CLEARANCE
  foreach rect $stub_laid {
    lassign $rect other_x1 other_y1 other_x2 other_y2
    set clearance [expr {$other_y1 < $y + 9 + 54 && $other_y2 > $y - 9 - 54 ? $STUB_CLEARANCE : 20}]
    if {$other_y1 < $y + 9 + 90 && $other_y2 > $y - 9 - 90
        && $x1 < $other_x2 + $clearance && $x2 > $other_x1 - $clearance} {
      return 0
    }
  }
  foreach rect $blocked {
    lassign $rect other_x1 other_y1 other_x2 other_y2
    set beside [expr {$other_y1 < $y + 9 + 20 && $other_y2 > $y - 9 - 20}]
    set spaced [expr {$other_y1 >= $y + 9 + 18 || $other_y2 <= $y - 9 - 18}]
    if {$beside && $x1 < $other_x2 + 32 && $x2 > $other_x1 - 32
        && !($spaced && $other_x1 <= $x1 - 20 && $other_x2 >= $x2 + 20)} {
      return 0
    }
  }
  return 1
}

# The stub's M2 runs from the via towards the middle of its cell, so that it
# lies over its own cell rather than a neighbour's pins, or else either way.
proc stub_place {inst iterm} {
  global STUB_LENGTH
  set box [$inst getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  lassign [near_shapes $inst $iterm] bars blocked
  set best {}
  set best_cost 1e9
  set rank 0
  foreach point [stub_points $iterm] {
    lassign $point x y
    set inward [expr {$x > $center ? [list [expr {$x + 14 - $STUB_LENGTH}] [expr {$x + 14}]] \
      : [list [expr {$x - 14}] [expr {$x - 14 + $STUB_LENGTH}]]}]
    foreach span [list $inward [list [expr {$x - $STUB_LENGTH / 2}] [expr {$x + $STUB_LENGTH / 2}]] \
        [list [expr {$x - 14}] [expr {$x - 14 + $STUB_LENGTH}]] [list [expr {$x + 14 - $STUB_LENGTH}] [expr {$x + 14}]]] {
      lassign $span x1 x2
      if {![stub_clear $y $x1 $x2 $blocked]} {
        continue
      }
      set cost [expr {[stub_cost $bars $y $x1 $x2] * 100 + [incr rank]}]
      if {$cost < $best_cost} {
        set best [list $x $y $x1 $x2]
        set best_cost $cost
      }
    }
  }
  return $best
}

# M2 beyond the stub's ends and on the next tracks beside it. The blocks
# on its own track stand 32 nm off its ends, past the 31 nm that the rule of
# line ends asks, so that the router counts nothing against the stub itself.
set stub_blockages {}
proc block_stub {x1 x2 y} {
  global stub_block stub_m2 stub_blockages
  set left [expr {$x1 - 42}]
  set right [expr {$x2 + 42}]
  foreach rect [list [list $left [expr {$y - 9}] [expr {$x1 - 32}] [expr {$y + 9}]] \
      [list [expr {$x2 + 32}] [expr {$y - 9}] $right [expr {$y + 9}]] \
      [list $left [expr {$y + 27}] $right [expr {$y + 45}]] [list $left [expr {$y - 45}] $right [expr {$y - 27}]]] {
    lappend stub_blockages [odb::dbObstruction_create $stub_block $stub_m2 {*}$rect]
  }
}

# STUBS
# Outputs that drive nothing: the scan flops' outputs feed the chain and have
# wires of their own.
set stub_count 0
foreach inst [$stub_block getInsts] {
  if {![regexp {^spare_([0-9]+_[0-9]+)$} [$inst getName] -> index]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || ($net ne "NULL" && [llength [$net getITerms]] > 1)} {
      continue
    }
    set place [stub_place $inst $iterm]
    if {$place eq {}} {
      error "Spare stubs: no place for a via on [$inst getName]/[[$iterm getMTerm] getName]"
    }
    lassign $place x y x1 x2
    lappend stub_laid [list $x1 [expr {$y - 9}] $x2 [expr {$y + 9}]]
    if {$net eq "NULL"} {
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
    incr stub_count
  }
}
puts "Spare stubs: $stub_count outputs"

# CHECK
# After routing, every signal pin of a spare cell has a via onto M1 inside
# the pin on its own net, or one of the cell's own under an M2 pin. The
# blockages then go.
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

proc finish_spare_stubs {} {
  global stub_block stub_blockages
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
  foreach obstruction $stub_blockages {
    odb::dbObstruction_destroy $obstruction
  }
  set stub_blockages {}
}
