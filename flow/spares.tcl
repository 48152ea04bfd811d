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
set keepouts {}
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[microns [$box xMin]] - $MACRO_HALO - 2}] [expr {[microns [$box yMin]] - $MACRO_HALO - 2}] \
      [expr {[microns [$box xMax]] + $MACRO_HALO + 2}] [expr {[microns [$box yMax]] + $MACRO_HALO + 2}]]
  }
}
lassign $core_box core_lx core_ly core_ux core_uy
set pitch [expr {sqrt(($core_ux - $core_lx) * ($core_uy - $core_ly) / $group_count)}]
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
