# Free tracks and crossing wires at the top's cuts, for the floor plan document.
source $::env(FLOW_DIR)/load.tcl
read_db $pnr_dir/4_detail_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# Tracks of a layer that cross the cut and are not taken by a supply wire
# or a block's obstruction. A vertical cut meets horizontal tracks.
proc free_tracks {layer_name orientation at from to} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$orientation eq "vertical"} {
    set positions [$grid getGridY]
  } else {
    set positions [$grid getGridX]
  }
  set keep [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set taken {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        if {$orientation eq "vertical" && [$box xMin] <= $at && [$box xMax] >= $at} {
          lappend taken [list [expr {[$box yMin] - $keep}] [expr {[$box yMax] + $keep}]]
        } elseif {$orientation eq "horizontal" && [$box yMin] <= $at && [$box yMax] >= $at} {
          lappend taken [list [expr {[$box xMin] - $keep}] [expr {[$box xMax] + $keep}]]
        }
      }
    }
  }
  set count 0
  foreach position $positions {
    if {$position < $from || $position > $to} {
      continue
    }
    set free 1
    foreach span $taken {
      if {$position >= [lindex $span 0] && $position <= [lindex $span 1]} {
        set free 0
        break
      }
    }
    incr count $free
  }
  return $count
}

# Nets with pins on both sides of the cut, every pin inside the band that
# the cut spans across.
proc crossing_nets {orientation at band_from band_to} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set low 0
    set high 0
    set outside 0
    set points {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend points [list $x $y]
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    foreach point $points {
      lassign $point x y
      if {$orientation eq "vertical"} {
        set along $x
        set across $y
      } else {
        set along $y
        set across $x
      }
      if {$across < $band_from || $across > $band_to} {
        set outside 1
      } elseif {$along < $at} {
        set low 1
      } else {
        set high 1
      }
    }
    if {$low && $high && !$outside} {
      incr count
    }
  }
  return $count
}

proc box_of {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

lassign $SLICE_ORDER slice0 slice1 slice2 slice3
set packer [instances_of xfb_packer]
lassign [box_of $slice0] s0_lx s0_ly s0_ux s0_uy
lassign [box_of $slice1] s1_lx s1_ly s1_ux s1_uy
lassign [box_of $slice2] s2_lx s2_ly s2_ux s2_uy
lassign [box_of $slice3] s3_lx s3_ly s3_ux s3_uy
lassign [box_of $packer] p_lx p_ly p_ux p_uy
set core [$block getCoreArea]
set die [$block getDieArea]

set report [open $report_dir/cuts.rpt w]
puts $report [format "%-40s %-28s %7s %7s" cut "free tracks by layer" tracks wires]
proc row {report name orientation layers at from to band_from band_to} {
  set counts {}
  set total 0
  foreach layer $layers {
    set count [free_tracks $layer $orientation $at $from $to]
    lappend counts "$layer $count"
    incr total $count
  }
  set wires [crossing_nets $orientation $at $band_from $band_to]
  puts $report [format "%-40s %-28s %7d %7d" $name [join $counts {, }] $total $wires]
}

# Strip: across its height, between the slice columns.
set cut_x [expr {($s2_ux + $s3_lx) / 2}]
row $report "strip, between slice columns" vertical {M2 M4 M6} $cut_x [$core yMin] $s2_ly [$die yMin] $s2_ly

# Row channel: across its height at the same x, and at its west mouth, where
# the north slices' write data come in from the west column.
row $report "row channel, between slice columns" vertical {M2 M4 M6} $cut_x $s2_uy $s0_ly $s2_uy $s0_ly
row $report "row channel, west mouth" vertical {M2 M4 M6} $s0_lx $s2_uy $s0_ly $s2_uy $s0_ly

# Strip: at its west end, below the first slice column.
row $report "strip, west end" vertical {M2 M4 M6} $s2_lx [$core yMin] $s2_ly [$die yMin] $s2_ly

# West column: across its width at the south slices' middle, the wires
# between the ingress registers and the strip.
set cut_y [expr {($s2_ly + $s2_uy) / 2}]
row $report "west column, beside $slice2" horizontal {M3 M5 M7} $cut_y [$core xMin] $s2_lx [$die xMin] $s2_lx

# Packer channel: across its width at the top of the south slices.
set cut_y $s3_uy
row $report "packer channel, at the slice rows' gap" horizontal {M3 M5 M7} $cut_y $s3_ux $p_lx $s3_ux $p_lx

# M7 over each south slice, at half its height: the wires from the row
# channel and the north slices to the strip.
set cut_y [expr {($s2_ly + $s2_uy) / 2}]
row $report "M7 over $slice2" horizontal {M7} $cut_y $s2_lx $s2_ux $s2_lx $s2_ux
row $report "M7 over $slice3" horizontal {M7} $cut_y $s3_lx $s3_ux $s3_lx $s3_ux

# Strip: at slice 3's east edge and at the packer's west edge, where every
# result bit has passed its last pair register and runs on to the packer's
# foot. Pins on the foot's edge count as inside the band.
set foot_band [expr {$p_ly + $dbu}]
row $report "strip, at $slice3's east edge" vertical {M2 M4 M6} $s3_ux [$core yMin] $s2_ly [$die yMin] $foot_band
row $report "strip, at the packer's west edge" vertical {M2 M4 M6} $p_lx [$core yMin] $s2_ly [$die yMin] $foot_band

# Packer foot: its south edge, wires from the strip to the foot's pins.
row $report "packer foot" horizontal {M3 M5} $p_ly $p_lx $p_ux $p_lx $p_ux
close $report
