set stub_block [ord::get_db_block]
set stub_tech [ord::get_db_tech]
set stub_m2 [$stub_tech findLayer M2]
set stub_tracks [lsort -integer [[$stub_block findTrackGrid $stub_m2] getGridY]]

proc side_blockages {x1 x2 y} {
  set left [expr {$x1 - 42}]
  set right [expr {$x2 + 42}]
  return [list [list $left [expr {$y + 27}] $right [expr {$y + 45}]] [list $left [expr {$y - 45}] $right [expr {$y - 27}]]]
}

# M2 beyond the stub's ends and on the next tracks beside it. The blocks
# on its own track stand 32 nm off its ends, past the 31 nm that the rule of
# line ends asks, so that the router counts nothing against the stub itself.
set stub_blockages {}
proc block_stub {x1 x2 y} {
  global stub_block stub_m2 stub_blockages
  foreach rect [concat [list [list [expr {$x1 - 42}] [expr {$y - 9}] [expr {$x1 - 32}] [expr {$y + 9}]] \
      [list [expr {$x2 + 32}] [expr {$y - 9}] [expr {$x2 + 42}] [expr {$y + 9}]]] [side_blockages $x1 $x2 $y]] {
    lappend stub_blockages [odb::dbObstruction_create $stub_block $stub_m2 {*}$rect]
  }
}

proc tied_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && $net ne "NULL" && [string match spare_tie_net_* [$net getName]]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc has_m2 {iterm} {
  foreach geometry [$iterm getGeometries] {
    if {[[lindex $geometry 0] getName] eq "M2"} {
      return 1
    }
  }
  return 0
}

# The router could still reach such an input by a via onto one of its M1
# bars, as it did at two XOR2x1 inputs 54 nm from a neighbour's stub. V1 is
# blocked on every track over those bars but where the cell has a via of its
# own, and the blocks go with the stubs' blockages.
proc block_m1_access {iterm} {
  global stub_block stub_tracks stub_blockages
  set v1 [[ord::get_db_tech] findLayer V1]
  set own {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    if {[$layer getName] eq "V1"} {
      lappend own [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    if {[$layer getName] ne "M1" || [$rect dy] < 22} {
      continue
    }
    foreach y $stub_tracks {
      if {$y - 11 < [$rect yMin] || $y + 11 > [$rect yMax]} {
        continue
      }
      set free 1
      foreach cut $own {
        lassign $cut x1 y1 x2 y2
        if {$x1 < [$rect xMax] && $x2 > [$rect xMin] && $y1 < $y + 9 && $y2 > $y - 9} {
          set free 0
        }
      }
      if {$free} {
        lappend stub_blockages [odb::dbObstruction_create $stub_block $v1 [$rect xMin] [expr {$y - 9}] [$rect xMax] [expr {$y + 9}]]
      }
    }
  }
}

# LAID STUBS
# A stage that routes after the route stage keeps the same M2 clear round
# the output stubs and the same V1 off the tied inputs' bars. The router
# counts no fault against a stub, and in r21 the ECO stage, routed without
# these blockages, left 46 spacing faults on M2 beside the stubs.
proc block_laid_stubs {} {
  global stub_block
  set outputs 0
  set inputs 0
  foreach inst [$stub_block getInsts] {
    if {![regexp {^spare_([0-9]+_[0-9]+|tie_[0-9]+)$} [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal] || ![$net isSpecial]} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] eq "M2"} {
            block_stub [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]
            incr outputs
          }
        }
      }
    }
    foreach iterm [tied_pins $inst] {
      if {[has_m2 $iterm]} {
        block_m1_access $iterm
        incr inputs
      }
    }
  }
  puts "Spare stubs: M2 kept clear round $outputs output stubs, V1 kept off $inputs tied inputs"
  if {$outputs == 0} {
    error "Spare stubs: no output stub found to keep clear"
  }
}

proc open_stub_blockages {} {
  global stub_blockages
  foreach obstruction $stub_blockages {
    odb::dbObstruction_destroy $obstruction
  }
  set stub_blockages {}
}
