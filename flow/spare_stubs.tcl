# Every output of a spare gate gets a net of its own with a via onto M1 and
# a stub of M2, laid before detailed routing so that the router routes around
# them. A metal-only ECO then reaches the spare from M2 and leaves M1 as it
# is. The inputs get theirs from the routes of the tie nets.
set stub_block [ord::get_db_block]
set stub_tech [ord::get_db_tech]
set stub_m1 [$stub_tech findLayer M1]
set stub_m2 [$stub_tech findLayer M2]
set stub_via [$stub_tech findVia VIA12]
set stub_tracks [lsort -integer [[$stub_block findTrackGrid $stub_m2] getGridY]]
set STUB_HALF_LENGTH 10             ;# nm either side of the via, plus the wire's end: 38 nm, over the minimum area of M2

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

# Outputs of spare gates with no wire get a stub at their next place; the
# router drops a stub that it cannot route around.
set stub_encoder [odb::dbWireEncoder]
set stub_tries [dict create]
proc add_spare_stubs {{redo {}}} {
  global stub_block stub_encoder stub_m1 stub_m2 stub_via STUB_HALF_LENGTH stub_tries
  set count 0
  foreach inst [$stub_block getInsts] {
    if {![regexp {^spare_([0-9]+_[0-9]+)$} [$inst getName] -> index]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || ($net ne "NULL" && [$net getWire] ne "NULL" && "[$inst getName]/[[$iterm getMTerm] getName]" ni $redo)
          || ($net ne "NULL" && [llength [$net getITerms]] > 1)} {
        continue
      }
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      set points [stub_points $iterm]
      if {$points eq {}} {
        error "Spare stubs: no place for a via on [$inst getName]/[[$iterm getMTerm] getName]"
      }
      dict incr stub_tries [$inst getName]
      lassign [lindex $points [expr {([dict get $stub_tries [$inst getName]] - 1) % [llength $points]}]] x y
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $stub_block spare_out_net_$index]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm connect $net
        $inst setDoNotTouch $held
      }
      $stub_encoder begin [odb::dbWire_create $net]
      $stub_encoder newPath $stub_m2 ROUTED
      $stub_encoder addPoint [expr {$x - $STUB_HALF_LENGTH}] $y
      $stub_encoder addPoint [expr {$x + $STUB_HALF_LENGTH}] $y
      $stub_encoder newPath $stub_m1 ROUTED
      $stub_encoder addPoint $x $y
      $stub_encoder addTechVia $stub_via
      $stub_encoder end
      incr count
    }
  }
  return $count
}
puts "Spare stubs: [add_spare_stubs] outputs"

# Every signal pin of a spare cell has a via onto M1 inside its pin, on its
# own net, or one of the cell's own under an M2 pin.
proc check_spare_stubs {} {
  global stub_block
  set shape [odb::dbShape]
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
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        set itr [odb::dbWireShapeItr]
        $itr begin [$net getWire]
        while {!$found && [$itr next $shape]} {
          if {![$shape isVia] || [[[$shape getTechVia] getBottomLayer] getName] ne "M1"} {
            continue
          }
          set box [$shape getBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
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
  return $missing
}

# Stubs that the router dropped are laid again at their next place, and the
# router runs again, up to STUB_ROUNDS times.
set STUB_ROUNDS 4
proc finish_spare_stubs {route_options} {
  global STUB_ROUNDS
  for {set round 1} {$round <= $STUB_ROUNDS} {incr round} {
    set missing [check_spare_stubs]
    if {$missing eq {}} {
      return
    }
    puts "Spare stubs: round $round lays [add_spare_stubs $missing] stubs again"
    detailed_route {*}$route_options
  }
  set missing [check_spare_stubs]
  if {$missing ne {}} {
    error "Spare stubs: no via onto M1 at [llength $missing] spare pins: [lrange $missing 0 19]"
  }
}
