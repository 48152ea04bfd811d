# STAGE CHECKS
# The stage fails on an unconstrained endpoint or unclocked register, an
# illegal macro or an unconnected supply pin. Constraints that match nothing
# are caught from the stage's log by the make rule.
set problems {}

# Constraints
set setup_report $report_dir/$stage.check_setup.rpt
tee -file $setup_report -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
# An endpoint that only a hardened partition drives stays untimed until the
# partition's timing view exists; it is counted and listed, not failed.
set block [ord::get_db_block]
set waiting 0
set gaps 0
set file [open $setup_report]
foreach line [split [read $file] "\n"] {
  if {$line eq ""} {
    continue
  }
  if {![string match "  *" $line]} {
    if {![string match "Warning: There are * unconstrained endpoints." $line]} {
      incr gaps
    }
    continue
  }
  set name [string trim $line]
  set driven_by_partition 0
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock] && [get_lib_cells -quiet [[[$iterm getInst] getMaster] getName]] eq ""} {
        set driven_by_partition 1
      }
    }
  }
  if {$driven_by_partition} {
    incr waiting
  } else {
    incr gaps
  }
}
close $file
if {$waiting > 0} {
  puts "Stage note: $waiting endpoints are driven by partitions without a timing view yet"
}
if {$gaps > 0} {
  lappend problems "check_setup reports gaps in $setup_report"
}

# Macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend problems "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend problems "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# Supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 10} {
        lappend problems "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$unconnected > 10} {
  lappend problems "[expr {$unconnected - 10}] more unconnected supply pins"
}

foreach problem $problems {
  puts "STAGE CHECK FAILED: $problem"
}
if {[llength $problems] > 0} {
  error "$stage: [llength $problems] stage check failures"
}
puts "Stage checks passed: constraints, [llength $macros] macros, supply pins"
