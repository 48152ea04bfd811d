# Spare groups on an even grid over the free core. Each group shares one tie
# cell, so an ECO cuts a spare input from it on M2 or above.
set SPARE_GROUP {
  NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R
  AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
}
set SPARE_TIE TIELOx1_ASAP7_75t_R

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]

# COUNT
set logic_count 0
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr logic_count
  }
}
set group_count [expr {int(ceil($SPARE_SHARE * $logic_count / [llength $SPARE_GROUP]))}]

# SITES
# Points on a square grid that keep clear of the macros and their halos,
# the pitch shrunk until the grid holds every group.
set core [$spare_block getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
set macro_boxes {}
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}
set keepouts {}
foreach box $macro_boxes {
  lassign $box lx ly ux uy
  lappend keepouts [list [expr {$lx - $MACRO_HALO - 2}] [expr {$ly - $MACRO_HALO - 2}] \
    [expr {$ux + $MACRO_HALO + 2}] [expr {$uy + $MACRO_HALO + 2}]]
}
lassign $core_box core_lx core_ly core_ux core_uy
set pitch [expr {sqrt(($core_ux - $core_lx) * ($core_uy - $core_ly) / $group_count)}]

proc overlap_area {first second} {
  lassign $first ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}

# A level whose macros leave narrow channels sets SPARE_SITES to cells: each
# grid cell at least half free of macros then takes a group at its clear spot
# nearest the centre, so that channels get their share of the free area. The
# group's own row must clear every halo there. The plain grid stays the
# default, because the B0 ECOs take their spares from it.
if {[info exists SPARE_SITES] && $SPARE_SITES eq "cells"} {
  set group_width [microns [[$spare_db findMaster $SPARE_TIE] getWidth]]
  foreach master_name $SPARE_GROUP {
    set group_width [expr {$group_width + [microns [[$spare_db findMaster $master_name] getWidth]]}]
  }
  set row_height [microns [[[lindex [$spare_block getRows] 0] getSite] getHeight]]
  set halos {}
  foreach box $macro_boxes {
    lassign $box lx ly ux uy
    lappend halos [list [expr {$lx - $MACRO_HALO}] [expr {$ly - $MACRO_HALO}] \
      [expr {$ux + $MACRO_HALO}] [expr {$uy + $MACRO_HALO}]]
  }
  while {1} {
    set sites {}
    for {set cell_y $core_ly} {$cell_y + $pitch / 2 < $core_uy} {set cell_y [expr {$cell_y + $pitch}]} {
      for {set cell_x $core_lx} {$cell_x + $pitch / 2 < $core_ux} {set cell_x [expr {$cell_x + $pitch}]} {
        set cell [list $cell_x $cell_y [expr {min($cell_x + $pitch, $core_ux)}] [expr {min($cell_y + $pitch, $core_uy)}]]
        lassign $cell x0 y0 x1 y1
        set free [expr {($x1 - $x0) * ($y1 - $y0)}]
        set area $free
        foreach box $macro_boxes {
          set free [expr {$free - [overlap_area $cell $box]}]
        }
        if {$free < 0.5 * $area} {
          continue
        }
        set centre_x [expr {($x0 + $x1 - $group_width) / 2}]
        set centre_y [expr {($y0 + $y1 - $row_height) / 2}]
        set best {}
        set best_distance 1e12
        for {set y $y0} {$y + $row_height <= $y1} {set y [expr {$y + $row_height}]} {
          for {set x $x0} {$x + $group_width <= $x1} {set x [expr {$x + 0.216}]} {
            set group_box [list $x $y [expr {$x + $group_width}] [expr {$y + $row_height}]]
            if {$x + $group_width > $core_ux || $y + $row_height > $core_uy} {
              continue
            }
            set clear 1
            foreach halo $halos {
              if {[overlap_area $group_box $halo] > 0} {
                set clear 0
                break
              }
            }
            set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
            if {$clear && $distance < $best_distance} {
              set best [list $x $y]
              set best_distance $distance
            }
          }
        }
        if {$best ne ""} {
          lappend sites $best
        }
      }
    }
    if {[llength $sites] >= $group_count} {
      break
    }
    set pitch [expr {$pitch * 0.95}]
  }
} else {
  while {1} {
    set sites {}
    for {set y [expr {$core_ly + $pitch / 2}]} {$y < $core_uy - 2} {set y [expr {$y + $pitch}]} {
      for {set x [expr {$core_lx + $pitch / 2}]} {$x < $core_ux - 4} {set x [expr {$x + $pitch}]} {
        set clear 1
        foreach box $keepouts {
          lassign $box lx ly ux uy
          if {$x > $lx - 4 && $x < $ux && $y > $ly && $y < $uy} {
            set clear 0
            break
          }
        }
        if {$clear} {
          lappend sites [list $x $y]
        }
      }
    }
    if {[llength $sites] >= $group_count} {
      break
    }
    set pitch [expr {$pitch * 0.95}]
  }
}
set chosen {}
for {set i 0} {$i < $group_count} {incr i} {
  lappend chosen [lindex $sites [expr {int($i * [llength $sites] / $group_count)}]]
}

# FLOPS BY CLOCK
set ROOT_CLOCK_GATE u_clock_gate.u_icg

# Only leaves that no inferred clock gate drives take spare flops: a spare
# flop behind an enable keeps an unknown value, which equivalence checking
# cannot settle.
proc behind_leaf_gate {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match ICG* [[$inst getMaster] getName]] && [$inst getName] ne $::ROOT_CLOCK_GATE} {
      return 1
    }
  }
  return 0
}

set flop_places {}
foreach inst [$spare_block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL" || [behind_leaf_gate $clock_net]} {
    continue
  }
  set port [clock_port $clock_net]
  lassign [$inst getLocation] x y
  dict lappend flop_places $port [list [microns $x] [microns $y] $clock_net]
}

proc nearest_clock {places x y} {
  set best_distance 1e12
  set best "NULL"
  foreach place $places {
    lassign $place px py net
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  return [list $best $best_distance]
}

# GROUPS
set scan_enable [[$spare_block findBTerm scan_en] getNet]
set spare_gates {}
set spare_flops {}
set group 0
foreach site $chosen {
  lassign $site x y
  set tie_net [odb::dbNet_create $spare_block "spare_tie_net_$group"]
  set tie [odb::dbInst_create $spare_block [$spare_db findMaster $SPARE_TIE] "spare_tie_$group"]
  [$tie findITerm L] connect $tie_net
  set members [list $tie]
  set cell 0
  foreach master_name $SPARE_GROUP {
    set master [$spare_db findMaster $master_name]
    set inst [odb::dbInst_create $spare_block $master "spare_${group}_$cell"]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      switch [$mterm getName] {
        CLK {}
        SE { $iterm connect $scan_enable }
        SI {}
        default { $iterm connect $tie_net }
      }
    }
    if {[is_scan_flop $inst]} {
      lappend spare_flops [list $inst $x $y]
    } else {
      lappend spare_gates [$inst getName]
    }
    lappend members $inst
    incr cell
  }

  # Side by side in one row; detailed placement makes them legal.
  set place_x $x
  foreach inst $members {
    $inst setLocation [expr {round($place_x * [$spare_block getDbUnitsPerMicron])}] \
      [expr {round($y * [$spare_block getDbUnitsPerMicron])}]
    $inst setPlacementStatus PLACED
    set place_x [expr {$place_x + [microns [[$inst getMaster] getWidth]]}]
  }
  lappend spare_gates [$tie getName]
  set_dont_touch $tie_net
  incr group
}

# SPARE FLOP CLOCKS
# Each spare flop joins the clock leaf of its nearest flop. Every clock in
# SPARE_CLOCKS keeps at least a quarter of the spare flops, taken from those nearest to it.
set assigned {}
foreach spare $spare_flops {
  lassign $spare inst x y
  set best_distance 1e12
  foreach port [dict keys $flop_places] {
    lassign [nearest_clock [dict get $flop_places $port] $x $y] net distance
    if {$distance < $best_distance} {
      set best_distance $distance
      dict set assigned [$inst getName] [list $port $net]
    }
  }
}
set quota [expr {max(1, [llength $spare_flops] / 4)}]
foreach port $SPARE_CLOCKS {
  if {![dict exists $flop_places $port]} {
    puts "Spares: no flop on clock $port"
    continue
  }
  set have 0
  set candidates {}
  foreach spare $spare_flops {
    lassign $spare inst x y
    if {[lindex [dict get $assigned [$inst getName]] 0] eq $port} {
      incr have
    } else {
      lassign [nearest_clock [dict get $flop_places $port] $x $y] net distance
      lappend candidates [list [$inst getName] $net $distance]
    }
  }
  foreach candidate [lsort -real -index 2 $candidates] {
    if {$have >= $quota} {
      break
    }
    lassign $candidate name net distance
    dict set assigned $name [list $port $net]
    incr have
  }
}
set per_clock {}
foreach spare $spare_flops {
  set inst [lindex $spare 0]
  lassign [dict get $assigned [$inst getName]] port net
  [$inst findITerm CLK] connect $net
  dict incr per_clock $port
}

# Gates only: a dont_touch flop stops the clock tree builder.
set_dont_touch $spare_gates
global_connect

puts "Spares: $group groups, [expr {$group * [llength $SPARE_GROUP]}] cells for $logic_count logic cells, grid pitch [format %.1f $pitch] um"
dict for {port count} $per_clock {
  puts "Spares: $count flops on $port"
}
