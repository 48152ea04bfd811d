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
  for {set level 0} {$level < 4 && $net ne "NULL"} {incr level} {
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
  set block [ord::get_db_block]
  set targets {}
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
      foreach cell [input_register_chain $iterm] {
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
  }
  puts "Channels: [dict size $targets] input registers and their buffers moved beside the partitions"
}
