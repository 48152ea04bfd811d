# CHANNELS
# The row channel and the packer channel are closed while the top's logic is
# placed, so that it all goes to the strip. Then each partition input's
# register, with any buffers behind it, is put just outside the pin it
# drives, and the channels open again for the detailed placement.
set channel_block [ord::get_db_block]
set dbu [$channel_block getDbUnitsPerMicron]
lassign $SLICE_ORDER slice0 slice1 slice2 slice3
set packer_name [instances_of xfb_packer]
set row_channel [list [lindex [inst_box $slice2] 0] [lindex [inst_box $slice2] 3] \
  [lindex [inst_box $slice1] 2] [lindex [inst_box $slice0] 1]]
set packer_channel [list [lindex [inst_box $slice1] 2] [lindex [inst_box $slice3] 1] \
  [lindex [inst_box $packer_name] 0] [lindex [inst_box $packer_name] 3]]
set channel_blockages {}
foreach box [list $row_channel $packer_channel] {
  lappend channel_blockages [create_blockage -region $box]
}

# ROW CHANNEL ENDS
# The north slices' write data must come up over the south slices on M7 from
# the strip, where each bit runs once for all four slices. Through the row
# channel's open west end they took one wire for each buffered branch: 611
# wires crossed its mouth on 691 tracks (r17). A narrow wall on each
# horizontal layer closes the ends named in ROW_CHANNEL_WALL_ENDS.
set wall_width [expr {round($ROW_CHANNEL_WALL * $dbu)}]
set row_channel_dbu [lmap value $row_channel {expr {round($value * $dbu)}}]
lassign $row_channel_dbu channel_x0 channel_y0 channel_x1 channel_y1
foreach end $ROW_CHANNEL_WALL_ENDS {
  set wall_x0 [expr {$end eq "west" ? $channel_x0 : $channel_x1 - $wall_width}]
  set wall_x1 [expr {$wall_x0 + $wall_width}]
  foreach layer_name $ROW_CHANNEL_WALL_LAYERS {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    odb::dbObstruction_create $channel_block $layer $wall_x0 $channel_y0 $wall_x1 $channel_y1
  }
  # No cell stands under a wall, where its M2 pins could not be reached.
  create_blockage -region [list [expr {double($wall_x0) / $dbu}] [lindex $row_channel 1] \
    [expr {double($wall_x1) / $dbu}] [lindex $row_channel 3]]
}

proc open_channels {} {
  global channel_blockages
  foreach blockage $channel_blockages {
    odb::dbBlockage_destroy $blockage
  }
}

# The cells from a partition input back to the first register, buffers and
# inverters included; empty if logic comes first.
proc input_register_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  for {set level 0} {$level < 16 && $net ne "NULL"} {incr level} {
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL" || [[$driver getMaster] isBlock]} {
      return {}
    }
    lappend chain $driver
    set master_name [[$driver getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master_name]} {
      return $chain
    }
    # Synthesis drives some partition pins through clock-class inverters
    # (CKINVDC), which count as repeaters too.
    set lib_cell [lindex [get_lib_cells -quiet */$master_name] 0]
    if {$lib_cell eq "" || !([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

proc move_input_registers {} {
  global MACRO_HALO dbu
  set unregistered 0
  set block [ord::get_db_block]
  set targets {}
  set moved {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || [$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "clk"} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        continue
      }
      # Just outside the edge that holds the pin.
      set out [expr {round(($MACRO_HALO + 1.0) * $dbu)}]
      if {$y - [$box yMin] < [$box xMax] - $x && $y - [$box yMin] < $x - [$box xMin]} {
        set y [expr {[$box yMin] - $out}]
      } elseif {$x - [$box xMin] < [$box xMax] - $x} {
        set x [expr {[$box xMin] - $out}]
      } else {
        set x [expr {[$box xMax] + $out}]
      }
      set chain [input_register_chain $iterm]
      if {[llength $chain] == 0} {
        incr unregistered
      }
      foreach cell $chain {
        dict lappend targets [$cell getName] [list $x $y]
      }
    }
  }
  dict for {name points} $targets {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set inst [$block findInst $name]
    $inst setLocation [expr {round($sum_x / [llength $points])}] [expr {round($sum_y / [llength $points])}]
    lappend moved $inst
  }
  puts "Channels: [dict size $targets] input registers and their buffers moved beside the partitions, $unregistered partition inputs with logic ahead of their register"
  return $moved
}

# SELECT PAIRS
# Each pair register of the select pipeline merges one result bit of a north
# slice and the south slice below it, whose pins share one x. It stands in
# the strip under the south slice's pin, so that the north slice's bit comes
# straight down on M7 and each bit runs east to the packer once. Placed by
# their loads, the pair registers stood near the packer, and the north
# slices' outputs ran to them along the row channel and down the packer
# channel: 253 of slice 0's crossed the row channel and 281 of slice 1's the
# packer channel (r17).
proc move_pair_registers {} {
  global SELECT_PAIR_REGISTERS SLICE_ORDER MACRO_HALO dbu
  set block [ord::get_db_block]
  set pairs {}
  foreach inst [$block getInsts] {
    if {[regexp "^$SELECT_PAIR_REGISTERS\\\[(\\d+)\\\]" [string map {\\ {}} [$inst getName]] -> index]} {
      lappend pairs $index $inst
    }
  }
  set bits [expr {[llength $pairs] / 4}]
  set out [expr {round(($MACRO_HALO + 1.0) * $dbu)}]
  set moved {}
  foreach {index inst} $pairs {
    set bit [expr {$index % $bits}]
    set south [$block findInst [lindex $SLICE_ORDER [expr {$index / $bits + 2}]]]
    lassign [[$south findITerm "res_data\[$bit\]"] getAvgXY] found x
    set y [expr {[[$south getBBox] yMin] - $out}]
    $inst setLocation $x $y
    lappend moved $inst
    # The gates that merge the two slices' bits ahead of the register go with
    # it. Left to the placer, a bit whose pins lie beside the west column had
    # its gate placed there, and 86 of slice 0's outputs crossed the row
    # channel's west wall to reach it (r17).
    set cone [driver_cells $inst]
    foreach gate $cone {
      lappend cone {*}[driver_cells $gate]
    }
    foreach gate [lsort -unique $cone] {
      if {![merge_gate $gate] || $gate in $moved} {
        continue
      }
      $gate setLocation $x $y
      lappend moved $gate
    }
  }
  puts "Select pairs: [expr {[llength $pairs] / 2}] pair registers and their merge gates ([llength $moved] cells) moved under the south slices' pins"
  if {[info exists ::SELECT_RESULT_REGISTERS]} {
    lappend moved {*}[move_result_registers $pairs $bits]
  }
  return $moved
}

# RESULT REGISTERS
# The packer's input register of each result bit merges the bit of the two
# pairs, and holds its value while the packer waits. Beside the packer's
# foot, with its merge gates placed between, each bit crossed the strip
# east of the slices twice: both pairs' bits going east, or the merged bit
# going east and the held value coming back (1,247 wires at slice 3's east
# edge against 1,227 between the slice columns, r24). Beside the east pair's
# register of the same bit, SELECT_RESULT_DROP um lower, with its merge and
# hold gates, only its output runs on to the packer (721 wires there in
# r26's trial a2). Used where SELECT_RESULT_REGISTERS is set.
proc move_result_registers {pairs bits} {
  global SELECT_RESULT_REGISTERS SELECT_RESULT_DROP dbu
  set block [ord::get_db_block]
  set east {}
  foreach {index inst} $pairs {
    if {$index / $bits == 1} {
      dict set east [expr {$index % $bits}] $inst
    }
  }
  set moved {}
  set registers 0
  foreach inst [$block getInsts] {
    if {![regexp "^$SELECT_RESULT_REGISTERS\\\[(\\d+)\\\]" [string map {\\ {}} [$inst getName]] -> bit]} {
      continue
    }
    if {![dict exists $east $bit]} {
      continue
    }
    lassign [[dict get $east $bit] getLocation] x y
    set drop [expr {[info exists SELECT_RESULT_DROP] ? $SELECT_RESULT_DROP : 0.0}]
    set location [list $x [expr {$y - round($drop * $dbu)}]]
    $inst setLocation {*}$location
    lappend moved $inst
    incr registers
    set cone [driver_cells $inst]
    for {set level 0} {$level < 3} {incr level} {
      set next {}
      foreach gate $cone {
        if {([merge_gate $gate] || [single_inverter $gate]) && $gate ni $moved} {
          $gate setLocation {*}$location
          lappend moved $gate
          lappend next {*}[driver_cells $gate]
        }
      }
      set cone $next
    }
  }
  puts "Result registers: $registers registers and their gates ([llength $moved] cells) moved beside the east pair's registers"
  return $moved
}

# An inverter with one load, such as the one between a merge gate and the
# register.
proc single_inverter {inst} {
  set master [$inst getMaster]
  if {![regexp {^INV} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 2} {
      return 0
    }
  }
  return 1
}

# A gate of a pair register's own input cone: combinational, not a repeater
# from a slice pin, and with few loads, unlike the valid and hold signals.
proc merge_gate {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|BUF|INV|HB)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 5} {
      return 0
    }
  }
  return 1
}

proc driver_cells {inst} {
  set drivers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        lappend drivers [$other getInst]
      }
    }
  }
  return $drivers
}


# WRITE QUEUE
# The write queue's entries and state feed the port registers of all four
# slices, which stand beside the slices' pins from the west column's edge to
# the packer channel. Placed by the placer, the queue stood at the west
# column's east edge, and its paths to slice 1's port registers ran about
# 330 um and missed setup by 183 ps (r21 b). It stands in the strip under the
# gap between the south slices, half way along the port registers, as a grid
# of QUEUE_BOX um (width and height) whose top edge lies QUEUE_BOX_GAP below
# the slices.
proc move_queue_registers {} {
  global QUEUE_REGISTERS QUEUE_BOX QUEUE_BOX_GAP SLICE_ORDER dbu
  set block [ord::get_db_block]
  set queue {}
  foreach inst [$block getInsts] {
    if {[regexp "^$QUEUE_REGISTERS" [string map {\\ {}} [$inst getName]]]} {
      lappend queue [$inst getName]
    }
  }
  lassign $SLICE_ORDER slice0 slice1 slice2 slice3
  set center_x [expr {([lindex [inst_box $slice2] 2] + [lindex [inst_box $slice3] 0]) / 2.0}]
  set top_y [expr {[lindex [inst_box $slice2] 1] - $QUEUE_BOX_GAP}]
  lassign $QUEUE_BOX width height
  set columns [expr {int(ceil(sqrt([llength $queue] * $width / $height)))}]
  set rows [expr {int(ceil(double([llength $queue]) / $columns))}]
  set index 0
  set moved {}
  foreach name [lsort -dictionary $queue] {
    set inst [$block findInst $name]
    set column [expr {$index % $columns}]
    set row [expr {$index / $columns}]
    set x [expr {$center_x - $width / 2.0 + ($column + 0.5) * $width / $columns}]
    set y [expr {$top_y - ($row + 0.5) * $height / $rows}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    lappend moved $inst
    incr index
  }
  puts "Write queue: [llength $moved] registers moved to a grid of $columns by $rows under the gap between the south slices"
  return $moved
}
