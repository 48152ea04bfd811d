source $::env(FLOW_DIR)/load.tcl

# DESIGN
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $MACRO_MASTERS {
  read_lef $platform_dir/lef/$macro.lef
}
foreach block_lef $BLOCK_LEFS {
  read_lef $block_lef
}
read_verilog $::env(NETLIST)
link_design $level

set db [ord::get_db]
set block [ord::get_db_block]

# GATES KEPT FOR B0
# The B0 change rewires the gates that read KEEP_LOADS_OF and those that drive
# the inputs of KEEP_DRIVERS_OF, and finds them by their inputs. Timing repair
# once merged two of them into one AO32, so they keep their synthesized form.
proc register_base {inst} {
  return [string map {\\ {}} [regsub {\$.*$} [$inst getName] {}]]
}

proc is_repeater_inst {inst} {
  return [regexp {^(INV|BUF|HB)} [[$inst getMaster] getName]]
}

proc is_register_inst {inst} {
  return [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]
}

proc keep_gate {inst} {
  global kept_gates
  if {![is_register_inst $inst] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    incr kept_gates
  }
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc input_drivers {inst} {
  set drivers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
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

set kept_gates 0
if {[info exists KEEP_LOADS_OF]} {
  foreach inst [$block getInsts] {
    set name [register_base $inst]
    if {[is_register_inst $inst] && [matches_any $name $KEEP_LOADS_OF]} {
      set frontier [list [[$inst findITerm QN] getNet]]
      while {[llength $frontier] > 0} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach iterm [$net getITerms] {
          set load [$iterm getInst]
          if {![$iterm isInputSignal] || [is_register_inst $load]} {
            continue
          }
          if {[is_repeater_inst $load]} {
            foreach output [$load getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend frontier [$output getNet]
              }
            }
          } else {
            keep_gate $load
          }
        }
      }
    }
    if {[is_register_inst $inst] && [matches_any $name $KEEP_DRIVERS_OF]} {
      foreach driver [input_drivers $inst] {
        keep_gate $driver
        foreach second [input_drivers $driver] {
          keep_gate $second
        }
      }
    }
  }
  puts "Kept for B0: $kept_gates gates"
  if {$kept_gates == 0} {
    error "no gate found to keep for B0"
  }
}

# CELL AREA
# Flops become scan flops after the floor plan, so their growth is counted here.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set area [master_area $master]
  foreach {pattern twin} $SCAN_FLOP_MAP {
    if {[regsub $pattern [$master getName] $twin twin_name]} {
      set area [master_area [$db findMaster $twin_name]]
      break
    }
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "Standard cells %.1f um2 with scan flops, macros %.1f um2" $cell_area $macro_area]

# OUTLINE
switch $FLOORPLAN_STYLE {
  band {
    # Two columns of two banks above a strip of rows, the logic band between
    # them. The columns set the height, and the band takes what the cells
    # need at the target.
    set free_area [expr {$cell_area * $PLACEMENT_GROWTH / ($CORE_UTILIZATION / 100.0)}]
    lassign [macro_size fakeram7_64x256] bank_width bank_height
    lassign [macro_size fakeram_256x64] primitive_width primitive_height
    lassign [macro_size fakeram7_256x32] index_width index_height
    # One M4 pitch on the height leaves room to put the banks on the tracks.
    set core_height [expr {2 * $bank_height + $BANK_STACK_GAP + $PIN_STRIP + 0.048}]
    set least_band [expr {$primitive_width + $index_width + $BANK_BACK_GAP + 2 * $BANK_GAP}]
    set core_width [expr {max(2 * $bank_width + $least_band, ($free_area + $macro_area) / $core_height)}]
  }
  column {
    set free_area [expr {$cell_area * $PLACEMENT_GROWTH / ($CORE_UTILIZATION / 100.0)}]
    set core_height [expr {$COLUMN_HEIGHT - 2 * $CORE_MARGIN}]
    set core_width [expr {max($COLUMN_MIN_WIDTH, ($free_area + $macro_area) / $core_height,
      $COLUMN_MIN_AREA / $COLUMN_HEIGHT - 2 * $CORE_MARGIN)}]
  }
  top {
    source $flow_dir/top_outline.tcl
  }
}

set die_width [snap_up [expr {$core_width + 2 * $CORE_MARGIN}] $DIE_STEP_X]
set die_height [snap_up [expr {$core_height + 2 * $CORE_MARGIN}] $DIE_STEP_Y]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $CORE_MARGIN $CORE_MARGIN [expr {$die_width - $CORE_MARGIN}] [expr {$die_height - $CORE_MARGIN}]]
source $platform_dir/openRoad/make_tracks.tcl
source $flow_dir/session.tcl

set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set free_core [expr {($core_ux - $core_lx) * ($core_uy - $core_ly) - $macro_area}]
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um, cells at %.1f%% of the core minus macros" \
  $die_width $die_height [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] \
  [expr {100.0 * $cell_area / $free_core}]]

# MACROS, TAPS, SCAN FLOPS, PINS
source $flow_dir/macros.tcl
source $flow_dir/taps.tcl
source $flow_dir/scan_swap.tcl
source $flow_dir/pins.tcl

write_db $pnr_dir/1_floorplan.odb
write_def $pnr_dir/1_floorplan.def
