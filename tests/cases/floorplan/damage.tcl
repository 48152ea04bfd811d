# DESIGN
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram_256x64 fakeram7_256x32} {
  read_lef $lef_dir/$macro.lef
}
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc dbu {microns} {
  global dbu
  return [expr {round($microns * $dbu)}]
}

proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "no instance of $master_name"
  }
  return [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $found]
}

# The flops of one chain in order, following each net to the one scan input
# it reaches through buffers and inverters.
proc next_scan_input {net} {
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^SDF} $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[regexp {^(BUF|INV|HB)} $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return NULL
}

proc chain_flops {index} {
  set bterm [[ord::get_db_block] findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL"} {
    error "no scan_in\[$index\]"
  }
  set flops {}
  set net [$bterm getNet]
  while {1} {
    set iterm [next_scan_input $net]
    if {$iterm eq "NULL"} {
      break
    }
    set inst [$iterm getInst]
    if {$inst in $flops} {
      error "chain $index loops"
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {[llength $flops] == 0} {
    error "chain $index is empty"
  }
  return $flops
}

# Fixed and firm instances are released for the move and fixed again.
proc move {inst x y {orientation ""}} {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  if {$orientation ne ""} {
    $inst setOrient $orientation
  }
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}

proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# Sets the die height so that the cells fill the given share of the core,
# the core keeping its margin from the rows' west end.
proc die_for_utilization {percent} {
  global dbu
  set block [ord::get_db_block]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set die [$block getDieArea]
  set margin [$die xMax]
  foreach row [$block getRows] {
    set margin [expr {min($margin, [[$row getBBox] xMin])}]
  }
  set core_width [expr {double([$die xMax] - 2 * $margin) / $dbu}]
  set core_height [expr {($cell_area / ($percent / 100.0) + $macro_area) / $core_width}]
  set height [expr {round($core_height * $dbu) + 2 * $margin}]
  $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] $height]
  puts [format "Die height %.3f um for %.1f%%" [expr {double($height) / $dbu}] $percent]
}

# DAMAGE
source $::env(CASE)

write_def $::env(OUT)
