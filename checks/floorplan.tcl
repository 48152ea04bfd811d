proc environment {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "FAIL inputs: cannot measure (environment variable $name is not set) vs set"
    exit 1
  }
  return $default
}

set level [environment LEVEL]
set def_file [environment DEF]
set platform_dir [environment PLATFORM_DIR]
set checks_dir [file dirname [file normalize [info script]]]
set targets_file [environment TARGETS $checks_dir/targets/$level.tcl]
set settings_file [environment SETTINGS [file dirname $checks_dir]/flow/$level.tcl]
set block_lefs {}
if {[info exists ::env(BLOCK_LEFS)]} {
  set block_lefs $::env(BLOCK_LEFS)
}

# RESULTS
set failures 0
set items 0

proc result {item pass measured target} {
  global failures items
  incr items
  if {$pass} {
    puts "PASS $item: $measured vs $target"
  } else {
    puts "FAIL $item: $measured vs $target"
    incr failures
  }
}

# Runs one group of items; an error inside it is a failure of the group.
proc measure {item target body} {
  global items
  set before $items
  if {[catch {uplevel #0 $body} message]} {
    result $item 0 "cannot measure ([lindex [split $message \n] 0])" $target
  } elseif {$items == $before} {
    result $item 0 "cannot measure (no result)" $target
  }
}

proc finish {} {
  global failures items
  puts [format "%s: %d items, %d failed" [expr {$failures ? "FAIL" : "PASS"}] $items $failures]
  exit [expr {$failures ? 1 : 0}]
}

# SETTINGS AND TARGETS
# Both files are plain assignments, read in a safe interpreter so that
# nothing in them reaches the design.
proc read_assignments {file} {
  if {![file readable $file]} {
    error "cannot read $file"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  set child [interp create -safe]
  interp eval $child $text
  set values {}
  foreach name [interp eval $child {info globals}] {
    if {[string match tcl* $name] || [interp eval $child [list array exists $name]]} {
      continue
    }
    dict set values $name [interp eval $child [list set $name]]
  }
  interp delete $child
  return $values
}

proc value {values name} {
  if {![dict exists $values $name]} {
    error "no $name"
  }
  return [dict get $values $name]
}

foreach {kind file} [list targets $targets_file settings $settings_file] {
  if {[catch {read_assignments $file} values]} {
    result $kind 0 "cannot read ($values)" "readable $file"
    finish
  }
  set $kind $values
}

# DESIGN
proc read_design {} {
  global platform_dir block_lefs def_file targets
  set lef_dir $platform_dir/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach {master count} [value $targets MACROS] {
    if {[file exists $lef_dir/$master.lef]} {
      read_lef $lef_dir/$master.lef
    }
  }
  foreach lef $block_lefs {
    if {![file readable $lef]} {
      error "cannot read $lef"
    }
    read_lef $lef
  }
  if {![file readable $def_file]} {
    error "cannot read $def_file"
  }
  read_def $def_file
}

# One pass over the DEF text for what the database does not keep: the
# section counts, to catch anything the reader dropped, and the signal wires.
proc scan_def_text {file} {
  set handle [open $file]
  set design ""
  set declared {}
  set entries {}
  set wires {}
  set routed_nets 0
  set section ""
  while {[gets $handle line] >= 0} {
    set line [string trimleft $line]
    if {[regexp {^(COMPONENTS|PINS|NETS|SPECIALNETS) (\d+) ;} $line -> name count]} {
      set section $name
      dict set declared $name $count
      dict set entries $name 0
      continue
    }
    if {[string match "END *" $line]} {
      set section ""
      continue
    }
    if {[regexp {^DESIGN (\S+) ;} $line -> name]} {
      set design $name
    }
    if {$section eq ""} {
      continue
    }
    if {[string match "- *" $line]} {
      dict incr entries $section
    }
    if {$section eq "NETS"} {
      if {[regexp {\+ *(ROUTED|FIXED|COVER) } $line]} {
        incr routed_nets
      }
      foreach {match layer} [regexp -all -inline {(?:ROUTED|FIXED|COVER|NEW) +([A-Za-z0-9_]+)} $line] {
        dict incr wires $layer
      }
    }
  }
  close $handle
  foreach section {COMPONENTS PINS NETS SPECIALNETS} {
    if {![dict exists $declared $section]} {
      error "no $section section"
    }
  }
  return [dict create design $design declared $declared entries $entries wires $wires routed_nets $routed_nets]
}

if {[catch read_design message]} {
  result design 0 "cannot read ([lindex [split $message \n] 0])" "a readable placed design"
  finish
}
if {[catch {scan_def_text $def_file} def_text]} {
  result design 0 "cannot read ($def_text)" "a readable placed design"
  finish
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc box_of {object} {
  return [corners [$object getBBox]]
}

# Distance between two boxes, zero if they touch or overlap.
proc separation {first second} {
  lassign $first ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
  set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
  return [expr {max($dx, $dy)}]
}

proc overlaps {first second} {
  lassign $first ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  return [expr {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)}]
}

proc sample {names} {
  set text [join [lrange $names 0 2] ", "]
  if {[llength $names] > 3} {
    append text ", ..."
  }
  return $text
}

measure design "the DEF's own counts" {
  set counts {}
  set pass [expr {[dict get $def_text design] eq $level}]
  foreach {section found} [list COMPONENTS [llength [$block getInsts]] PINS [llength [$block getBTerms]] \
      NETS [expr {[llength [$block getNets]] - [dict get $def_text entries SPECIALNETS]}]] {
    set declared [dict get $def_text declared $section]
    set listed [dict get $def_text entries $section]
    lappend counts "$found [string tolower $section]"
    if {$found != $declared || $found != $listed} {
      set pass 0
      lappend counts "(DEF declares $declared, lists $listed)"
    }
  }
  result design $pass "[dict get $def_text design], [join $counts {, }] read" \
    "$level and the DEF's own counts"
}

# The core is the die inset by the flow's margin, as the floor plan made it;
# the DEF keeps only its rows, which are cut around the macros.
set die [corners [$block getDieArea]]
set rows [$block getRows]
set core_corners {}
if {![catch {value $settings CORE_MARGIN} margin]} {
  set margin [expr {round($margin * $dbu)}]
  lassign $die x0 y0 x1 y1
  set core_corners [list [expr {$x0 + $margin}] [expr {$y0 + $margin}] [expr {$x1 - $margin}] [expr {$y1 - $margin}]]
}

proc core_box {} {
  global core_corners
  if {$core_corners eq ""} {
    error "no CORE_MARGIN in the flow's settings"
  }
  return $core_corners
}
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

measure "cells placed" "every cell placed" {
  set unplaced {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      lappend unplaced [$inst getName]
    }
  }
  result "cells placed" [expr {[llength $unplaced] == 0}] \
    "[llength $unplaced] of [llength [$block getInsts]] unplaced[expr {[llength $unplaced] ? " ([sample $unplaced])" : ""}]" \
    "every cell placed"
}

# UTILIZATION
# Standard cells over the core minus macros; taps and fillers are not cells.
if {[dict exists $targets UTILIZATION]} {
  set utilization_target [dict get $targets UTILIZATION]
  set tolerance [value $targets UTILIZATION_TOLERANCE]
  measure "utilization setting" $utilization_target {
    set setting [value $settings CORE_UTILIZATION]
    result "utilization setting" [expr {$setting == $utilization_target}] \
      "$setting% in the flow's settings" "$utilization_target%"
  }

  measure utilization "$utilization_target +-$tolerance%" {
    lassign [core_box] x0 y0 x1 y1
    set core_area [expr {[microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]]}]
    set macro_area 0.0
    foreach inst $macros {
      lassign [box_of $inst] mx0 my0 mx1 my1
      set macro_area [expr {$macro_area + [microns [expr {$mx1 - $mx0}]] * [microns [expr {$my1 - $my0}]]}]
    }
    set cell_area 0.0
    foreach inst $cells {
      set master [$inst getMaster]
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} {
        continue
      }
      set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set free_area [expr {$core_area - $macro_area}]
    if {$free_area <= 0} {
      error "macros fill the core"
    }
    set percent [expr {100.0 * $cell_area / $free_area}]
    result utilization [expr {abs($percent - $utilization_target) <= $tolerance}] \
      [format "%.1f%% (%.1f um2 of cells in %.1f um2 of core minus %.1f um2 of macros)" \
        $percent $cell_area $core_area $macro_area] \
      "$utilization_target +-$tolerance%"
  }
}

# MACROS
set macro_target [value $targets MACROS]
measure macros "$macro_target, placed in the core" {
  set found {}
  foreach {master count} $macro_target {
    dict set found $master 0
  }
  set outside {}
  lassign [core_box] cx0 cy0 cx1 cy1
  foreach inst $macros {
    dict incr found [[$inst getMaster] getName]
    lassign [box_of $inst] x0 y0 x1 y1
    if {![$inst isPlaced] || $x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} {
      lappend outside [$inst getName]
    }
  }
  set pass [expr {[llength $outside] == 0}]
  foreach {master count} $found {
    if {![dict exists $macro_target $master] || [dict get $macro_target $master] != $count} {
      set pass 0
    }
  }
  set measured [expr {[dict size $found] ? [join $found " "] : "none"}]
  if {[llength $outside] > 0} {
    append measured ", not placed in the core: [sample $outside]"
  }
  result macros $pass $measured "[expr {[llength $macro_target] ? $macro_target : "none"}], placed in the core"
}

# KEEP-OUTS
# The halo is the flow's own: rows are cut back from each macro by it, and
# no cell may sit inside it.
if {[llength $macros] > 0} {
  measure "keep-out rows" "rows cut back by the halo" {
    set halo [value $settings MACRO_HALO]
    if {$halo <= 0} {
      error "MACRO_HALO is $halo"
    }
    set halo_dbu [expr {round($halo * $dbu)}]
    set nearest 1e12
    set inside {}
    foreach inst $macros {
      set macro_box [box_of $inst]
      foreach row $rows {
        set distance [separation $macro_box [box_of $row]]
        set nearest [expr {min($nearest, $distance)}]
        if {$distance < $halo_dbu} {
          lappend inside "[$row getName] at [$inst getName]"
        }
      }
    }
    result "keep-out rows" [expr {[llength $inside] == 0}] \
      [format "nearest row %.3f um from %d macros, %d rows inside a halo%s" [microns $nearest] \
        [llength $macros] [llength $inside] [expr {[llength $inside] ? " ([sample $inside])" : ""}]] \
      [format "no row within the %.3f um halo" $halo]
  }

  measure "keep-out cells" "no cell in the halo" {
    set halo [value $settings MACRO_HALO]
    set halo_dbu [expr {round($halo * $dbu)}]
    set macro_boxes {}
    foreach inst $macros {
      lappend macro_boxes [box_of $inst]
    }
    set nearest 1e12
    set inside {}
    foreach inst $cells {
      if {![$inst isPlaced]} {
        continue
      }
      set cell_box [box_of $inst]
      foreach macro_box $macro_boxes {
        set distance [separation $macro_box $cell_box]
        set nearest [expr {min($nearest, $distance)}]
        if {$distance < $halo_dbu} {
          lappend inside [$inst getName]
        }
      }
    }
    result "keep-out cells" [expr {[llength $inside] == 0}] \
      [format "nearest cell %.3f um from a macro, %d cells inside a halo%s" [microns $nearest] \
        [llength $inside] [expr {[llength $inside] ? " ([sample $inside])" : ""}]] \
      [format "no cell within the %.3f um halo" $halo]
  }
}

# MACRO ORIENTATION
# The pin side is the macro edge nearest the centre of its signal pins.
proc pin_side {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    error "[$inst getName] has no signal pins"
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  lassign [box_of $inst] x0 y0 x1 y1
  set sides [list [list west [expr {$x - $x0}]] [list east [expr {$x1 - $x}]] \
    [list south [expr {$y - $y0}]] [list north [expr {$y1 - $y}]]]
  return [lindex [lsort -real -index 1 $sides] 0 0]
}

proc instances_of {master_name} {
  global macros
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master_name} {
      lassign [box_of $inst] x0 y0
      lappend found [list $inst $x0 $y0]
    }
  }
  set sorted {}
  foreach item [lsort -integer -index 1 [lsort -integer -index 2 $found]] {
    lappend sorted [lindex $item 0]
  }
  return $sorted
}

proc mirrored {inst} {
  return [expr {[$inst getOrient] in {MY R180 MXR90 MYR90}}]
}

# The columns split at the core's middle. Each column stands at one x, its
# macros stacked, with the pin edge toward the band between the columns.
proc bank_columns {master} {
  lassign [core_box] cx0 cy0 cx1 cy1
  set west {}
  set east {}
  foreach inst [instances_of $master] {
    lassign [box_of $inst] x0 y0 x1 y1
    if {$x0 + $x1 < $cx0 + $cx1} {
      lappend west $inst
    } else {
      lappend east $inst
    }
  }
  if {[llength $west] == 0 || [llength $east] == 0} {
    error "[llength $west] instances west of the middle, [llength $east] east"
  }
  return [list $west $east]
}

foreach master [dict get [dict merge {BANK_COLUMNS {}} $targets] BANK_COLUMNS] {
  set item "macro columns $master"
  measure $item "two stacked columns, pin edges facing the band, the west one mirrored" {
    lassign [bank_columns $master] west east
    set pass 1
    set found {}
    foreach column [list $west $east] side {west east} facing {east west} {
      set column_x {}
      set spans {}
      foreach inst $column {
        lassign [box_of $inst] x0 y0 x1 y1
        lappend column_x $x0
        lappend spans [list $y0 $y1]
        set pin_side [pin_side $inst]
        if {$pin_side ne $facing || [mirrored $inst] != ($side eq "west")} {
          set pass 0
        }
        lappend found "[$inst getName] $side [$inst getOrient] pins $pin_side"
      }
      if {[llength [lsort -unique $column_x]] != 1} {
        set pass 0
        lappend found "$side column not aligned"
      }
      set spans [lsort -integer -index 0 $spans]
      foreach lower [lrange $spans 0 end-1] upper [lrange $spans 1 end] {
        if {[lindex $upper 0] < [lindex $lower 1]} {
          set pass 0
          lappend found "$side column overlaps"
        }
      }
    }
    set band [microns [expr {[lindex [box_of [lindex $east 0]] 0] - [lindex [box_of [lindex $west 0]] 2]}]]
    result $item $pass "[join $found {; }]; band [format %.3f $band] um" \
      "two stacked columns, pin edges facing the band, the west one mirrored"
  }
}

# Macros in the band turn their pins to the column on their own side. The
# band lies between the columns of the first master in BANK_COLUMNS.
foreach master [dict get [dict merge {BAND_MACROS {}} $targets] BAND_MACROS] {
  set item "macro band $master"
  measure $item "inside the band, pins toward the nearer column" {
    lassign [bank_columns [lindex [value $targets BANK_COLUMNS] 0]] west east
    set band_x0 [lindex [box_of [lindex $west 0]] 2]
    set band_x1 [lindex [box_of [lindex $east 0]] 0]
    set instances [instances_of $master]
    if {[llength $instances] == 0} {
      error "no instance"
    }
    set pass 1
    set found {}
    foreach inst $instances {
      lassign [box_of $inst] x0 y0 x1 y1
      set toward [expr {$x0 - $band_x0 < $band_x1 - $x1 ? "west" : "east"}]
      set side [pin_side $inst]
      if {$side ne $toward || $x0 < $band_x0 || $x1 > $band_x1} {
        set pass 0
      }
      lappend found [format "%s %s pins %s, %.3f um from the west column, %.3f um from the east" \
        [$inst getName] [$inst getOrient] $side [microns [expr {$x0 - $band_x0}]] [microns [expr {$band_x1 - $x1}]]]
    }
    result $item $pass [join $found "; "] "inside the band, pins toward the nearer column"
  }
}

foreach {master orientation} [dict get [dict merge {ORIENTATIONS {}} $targets] ORIENTATIONS] {
  set item "macro orientation $master"
  measure $item "every instance $orientation" {
    set instances [instances_of $master]
    if {[llength $instances] == 0} {
      error "no instance"
    }
    set wrong {}
    foreach inst $instances {
      if {[$inst getOrient] ne $orientation} {
        lappend wrong "[$inst getName] [$inst getOrient]"
      }
    }
    result $item [expr {[llength $wrong] == 0}] \
      "[expr {[llength $instances] - [llength $wrong]}] of [llength $instances] $orientation[expr {[llength $wrong] ? ", [sample $wrong]" : ""}]" \
      "every instance $orientation"
  }
}

# PIN EDGES
proc pin_edge {bterm} {
  global die
  lassign $die dx0 dy0 dx1 dy1
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    return unplaced
  }
  set edges {}
  foreach bpin $bpins {
    if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      return unplaced
    }
    lassign [box_of $bpin] x0 y0 x1 y1
    set edge inside
    if {$x0 <= $dx0} {
      set edge west
    } elseif {$x1 >= $dx1} {
      set edge east
    } elseif {$y0 <= $dy0} {
      set edge south
    } elseif {$y1 >= $dy1} {
      set edge north
    }
    if {$edge ni $edges} {
      lappend edges $edge
    }
  }
  return [join $edges /]
}

set signal_bterms {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_bterms $bterm
  }
}

set claimed {}
foreach rule [value $targets PIN_EDGES] {
  lassign $rule pattern allowed spread
  set item "pins $pattern"
  measure $item [join $allowed +] {
    set by_edge {}
    set wrong {}
    foreach bterm $signal_bterms {
      set name [$bterm getName]
      if {[dict exists $claimed $name] || ![string match $pattern $name]} {
        continue
      }
      dict set claimed $name 1
      set edge [pin_edge $bterm]
      dict incr by_edge $edge
      if {$edge ni $allowed} {
        lappend wrong "$name $edge"
      }
    }
    if {[dict size $by_edge] == 0} {
      error "no port matches"
    }
    set pass [expr {[llength $wrong] == 0}]
    set target [join $allowed " or "]
    if {$spread eq "each"} {
      set target "[join $allowed " and "], each edge used"
      foreach edge $allowed {
        if {![dict exists $by_edge $edge]} {
          set pass 0
        }
      }
    }
    set counts {}
    dict for {edge count} $by_edge {
      lappend counts "$count $edge"
    }
    result $item $pass "[join $counts {, }][expr {[llength $wrong] ? " ([sample $wrong])" : ""}]" $target
  }
}

if {[value $targets PIN_OTHERS] eq "none"} {
  measure "pins ungrouped" "none" {
    set others {}
    foreach bterm $signal_bterms {
      if {![dict exists $claimed [$bterm getName]]} {
        lappend others [$bterm getName]
      }
    }
    result "pins ungrouped" [expr {[llength $others] == 0}] \
      "[llength $others] ports outside the groups[expr {[llength $others] ? " ([sample $others])" : ""}]" none
  }
}

# ROUTING LAYERS
lassign [value $targets ROUTING_LAYERS] bottom_layer top_layer

proc routing_level {name} {
  global tech
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
    error "$name is not a routing layer"
  }
  return [$layer getRoutingLevel]
}

measure "routing layers" "$bottom_layer-$top_layer" {
  set low [value $settings MIN_ROUTING_LAYER]
  set high [value $settings MAX_ROUTING_LAYER]
  result "routing layers" [expr {$low eq $bottom_layer && $high eq $top_layer}] \
    "$low-$high in the flow's settings" "$bottom_layer-$top_layer"
}

measure "pin layers" "$bottom_layer-$top_layer" {
  set low [routing_level $bottom_layer]
  set high [routing_level $top_layer]
  set used {}
  set wrong {}
  foreach bterm $signal_bterms {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        dict incr used [$layer getName]
        if {[$layer getRoutingLevel] < $low || [$layer getRoutingLevel] > $high} {
          lappend wrong [$bterm getName]
        }
      }
    }
  }
  if {[dict size $used] == 0} {
    error "no pin shapes"
  }
  result "pin layers" [expr {[llength $wrong] == 0}] \
    "[lsort [dict keys $used]][expr {[llength $wrong] ? ", outside: [sample $wrong]" : ""}]" \
    "$bottom_layer-$top_layer"
}

# Pins that lie under a macro's span, halo included, keep to the layers that
# can leave it northward.
foreach {master layers} [dict get [dict merge {PIN_LAYERS_UNDER {}} $targets] PIN_LAYERS_UNDER] {
  set item "pin layers under $master"
  measure $item [join $layers " or "] {
    set halo [microns [expr {round([value $settings MACRO_HALO] * $dbu)}]]
    set spans {}
    foreach inst [instances_of $master] {
      lassign [box_of $inst] x0 y0 x1 y1
      lappend spans [list [expr {[microns $x0] - $halo}] [expr {[microns $x1] + $halo}]]
    }
    if {[llength $spans] == 0} {
      error "no instance"
    }
    set under 0
    set used {}
    set wrong {}
    foreach bterm $signal_bterms {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
          foreach span $spans {
            if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
              incr under
              set layer [[$box getTechLayer] getName]
              dict incr used $layer
              if {$layer ni $layers} {
                lappend wrong "[$bterm getName] $layer"
              }
              break
            }
          }
        }
      }
    }
    set counts {}
    dict for {layer count} $used {
      lappend counts "$count on $layer"
    }
    result $item [expr {[llength $wrong] == 0}] \
      "$under pins under [llength $spans] instances[expr {$under ? " ([join $counts {, }])" : ""}][expr {[llength $wrong] ? ", [sample $wrong]" : ""}]" \
      [join $layers " or "]
  }
}

# Pins spread over an edge: their span against the core's width, and the
# widest gap between neighbours against the mean step.
foreach {edge least_span widest_gap} [dict get [dict merge {PIN_SPREAD {}} $targets] PIN_SPREAD] {
  set item "pin spread $edge"
  measure $item "span at least $least_span% of the core, no gap over $widest_gap steps" {
    set positions {}
    foreach bterm $signal_bterms {
      if {[pin_edge $bterm] ne $edge} {
        continue
      }
      lassign [box_of [lindex [$bterm getBPins] 0]] x0 y0 x1 y1
      lappend positions [microns [expr {$edge in {south north} ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]]
    }
    if {[llength $positions] < 2} {
      error "[llength $positions] pins on the $edge edge"
    }
    set positions [lsort -real $positions]
    lassign [core_box] cx0 cy0 cx1 cy1
    set length [microns [expr {$edge in {south north} ? $cx1 - $cx0 : $cy1 - $cy0}]]
    set span [expr {[lindex $positions end] - [lindex $positions 0]}]
    set step [expr {$span / ([llength $positions] - 1)}]
    set gap 0.0
    foreach first [lrange $positions 0 end-1] second [lrange $positions 1 end] {
      set gap [expr {max($gap, $second - $first)}]
    }
    set percent [expr {100.0 * $span / $length}]
    result $item [expr {$percent >= $least_span && $gap <= $widest_gap * $step}] \
      [format "%d pins over %.3f um, %.1f%% of the core; widest gap %.3f um, %.1f steps of %.3f um" \
        [llength $positions] $span $percent $gap [expr {$gap / $step}] $step] \
      "span at least $least_span% of the core, no gap over $widest_gap steps"
  }
}

measure "signal wires" "none on M1 or above $top_layer" {
  set low [routing_level $bottom_layer]
  set high [routing_level $top_layer]
  set below 0
  set above 0
  set unknown {}
  dict for {name count} [dict get $def_text wires] {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
      lappend unknown $name
    } elseif {[$layer getRoutingLevel] < $low} {
      incr below $count
    } elseif {[$layer getRoutingLevel] > $high} {
      incr above $count
    }
  }
  if {[llength $unknown] > 0} {
    error "wires on unknown layers [lsort $unknown]"
  }
  set routed [dict get $def_text routed_nets]
  result "signal wires" [expr {$below == 0 && $above == 0}] \
    "$below segments below $bottom_layer, $above above $top_layer, $routed routed nets" \
    "none on M1 or above $top_layer"
}

# SCAN CHAINS
proc is_scan_flop {master_name} {
  return [regexp {^SDF[HL]x} $master_name]
}

proc is_sequential {master_name} {
  return [regexp {^(DFF|DHL|DLL|SDF|ASYNC_DFF)} $master_name]
}

proc is_repeater {master_name} {
  return [regexp {^(BUF|INV|HB|CKINV)} $master_name]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
set clock_ports {}
proc clock_port {net} {
  global clock_ports
  set path {}
  set port ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[dict exists $clock_ports $net]} {
      set port [dict get $clock_ports $net]
      break
    }
    lappend path $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} {
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_repeater $master_name]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  foreach visited $path {
    dict set clock_ports $visited $port
  }
  return $port
}

# Scan inputs that a net reaches through buffers and inverters: flop SI
# pins, partition scan inputs and scan output ports.
proc scan_loads {net} {
  set loads {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend loads [list partition $inst $pin]
        }
      } elseif {[is_scan_flop [$master getName]]} {
        if {$pin eq "SI"} {
          lappend loads [list flop $inst]
        }
      } elseif {[is_repeater [$master getName]]} {
        lappend queue [output_net $inst]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend loads [list port [$bterm getName]]
      }
    }
  }
  return $loads
}

proc bus_index {name} {
  if {![regexp {\[(\d+)\]$} $name -> index]} {
    error "$name has no index"
  }
  return $index
}

set scan_flops {}
set plain_flops {}
foreach inst $cells {
  set master_name [[$inst getMaster] getName]
  if {[is_scan_flop $master_name]} {
    lappend scan_flops $inst
  } elseif {[is_sequential $master_name]} {
    lappend plain_flops [$inst getName]
  }
}

# Chains from each scan_in port
set chains {}
set chain_of {}
set scan_ins {}
foreach bterm $signal_bterms {
  if {[string match scan_in* [$bterm getName]]} {
    lappend scan_ins [list [bus_index [$bterm getName]] $bterm]
  }
}
set step_limit [expr {[llength [$block getInsts]] + 2}]
foreach item [lsort -integer -index 0 $scan_ins] {
  lassign $item index bterm
  set flops {}
  set segments {}
  set problem ""
  set end ""
  set net [$bterm getNet]
  for {set step 0} {$step < $step_limit} {incr step} {
    if {$net eq "NULL"} {
      set problem "open after [expr {[llength $flops] ? [[lindex $flops end] getName] : [$bterm getName]}]"
      break
    }
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set problem "[llength $loads] scan loads after [expr {[llength $flops] ? [[lindex $flops end] getName] : [$bterm getName]}]"
      break
    }
    lassign [lindex $loads 0] kind object pin
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {$kind eq "partition"} {
      lappend segments [list $object $pin]
      set net [[$object findITerm "scan_out\[[bus_index $pin]\]"] getNet]
      continue
    }
    if {[dict exists $chain_of $object]} {
      set problem "reaches [$object getName] again"
      break
    }
    dict set chain_of $object $index
    lappend flops $object
    set net [[$object findITerm QN] getNet]
  }
  if {$problem eq "" && $end eq ""} {
    set problem "no end within $step_limit steps"
  }
  if {$problem eq "" && $end ne "scan_out\[$index\]"} {
    set problem "ends at $end"
  }
  set clocks {}
  foreach inst $flops {
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port eq ""} {
      set port "no clock port"
    }
    if {$port ni $clocks} {
      lappend clocks $port
    }
  }
  if {[llength $flops] == 0 && [llength $segments] > 0} {
    set clocks partition
  }
  lappend chains [dict create index $index flops $flops segments $segments problem $problem clocks $clocks]
}

set chain_target [value $targets SCAN_CHAINS]
set partition_target [dict get [dict merge {SCAN_PARTITION_CHAINS 0} $targets] SCAN_PARTITION_CHAINS]
set port_target [expr {$partition_target}]
foreach {clock count} $chain_target {
  incr port_target $count
}

measure "scan ports" "$port_target chains, each scan_in to its scan_out" {
  set broken {}
  foreach chain $chains {
    if {[dict get $chain problem] ne ""} {
      lappend broken "scan_in\[[dict get $chain index]\] [dict get $chain problem]"
    }
  }
  set complete [expr {[llength $chains] - [llength $broken]}]
  result "scan ports" [expr {[llength $broken] == 0 && [llength $chains] == $port_target}] \
    "$complete of [llength $chains] chains complete[expr {[llength $broken] ? " ([sample $broken])" : ""}]" \
    "$port_target chains, each scan_in to its scan_out"
}

foreach {clock count} $chain_target {
  measure "scan chains $clock" $count {
    set found 0
    foreach chain $chains {
      if {[dict get $chain problem] eq "" && [dict get $chain clocks] eq [list $clock]} {
        incr found
      }
    }
    result "scan chains $clock" [expr {$found == $count}] "$found complete" $count
  }
}

measure "scan chain clocks" "one clock a chain" {
  set mixed {}
  foreach chain $chains {
    if {[llength [dict get $chain clocks]] > 1 || [lindex [dict get $chain clocks] 0] eq "no clock port"} {
      lappend mixed "chain [dict get $chain index] on [join [dict get $chain clocks] {, }]"
    }
  }
  result "scan chain clocks" [expr {[llength $mixed] == 0}] \
    "[llength $mixed] chains on more than one clock or none[expr {[llength $mixed] ? " ([sample $mixed])" : ""}]" \
    "one clock a chain"
}

if {$partition_target > 0} {
  measure "scan chains partitions" "$partition_target, every partition scan input used once" {
    set used {}
    set found 0
    foreach chain $chains {
      if {[dict get $chain problem] eq "" && [dict get $chain clocks] eq "partition"} {
        incr found
      }
      foreach segment [dict get $chain segments] {
        lassign $segment inst pin
        dict lappend used [$inst getName] $pin
      }
    }
    set pass [expr {$found == $partition_target}]
    set per_partition {}
    foreach inst $macros {
      set inputs 0
      foreach iterm [$inst getITerms] {
        if {[string match scan_in* [[$iterm getMTerm] getName]]} {
          incr inputs
        }
      }
      set pins [dict get [dict merge [list [$inst getName] {}] $used] [$inst getName]]
      if {[llength $pins] != $inputs || [llength [lsort -unique $pins]] != $inputs} {
        set pass 0
      }
      lappend per_partition "[$inst getName] [llength $pins] of $inputs"
    }
    result "scan chains partitions" $pass "$found complete; [join $per_partition {, }]" \
      "$partition_target, every partition scan input used once"
  }
}

measure "scan flops" "every flop a scan flop, each on exactly one chain" {
  set off {}
  foreach inst $scan_flops {
    if {![dict exists $chain_of $inst]} {
      lappend off [$inst getName]
    }
  }
  set on [expr {[llength $scan_flops] - [llength $off]}]
  set measured "$on of [llength $scan_flops] scan flops on a chain"
  if {[llength $off] > 0} {
    append measured " (off: [sample $off])"
  }
  append measured ", [llength $plain_flops] flops without scan"
  if {[llength $plain_flops] > 0} {
    append measured " ([sample $plain_flops])"
  }
  result "scan flops" [expr {[llength $off] == 0 && [llength $plain_flops] == 0 && [llength $scan_flops] > 0}] \
    $measured "every flop a scan flop, each on exactly one chain"
}

set spread_limit [value $targets SCAN_LENGTH_SPREAD]
foreach {clock count} $chain_target {
  measure "scan chain lengths $clock" "within $spread_limit%" {
    set lengths {}
    foreach chain $chains {
      if {[dict get $chain clocks] eq [list $clock]} {
        lappend lengths [llength [dict get $chain flops]]
      }
    }
    if {[llength $lengths] == 0} {
      error "no chain on $clock"
    }
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    set spread [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 1e9}]
    result "scan chain lengths $clock" [expr {$spread <= $spread_limit}] \
      [format "%s flops, %.1f%% apart" [join $lengths /] $spread] "within $spread_limit%"
  }
}

measure "scan chain ends" "no chain ends on a synchronizer's first stage" {
  set pattern [value $targets SYNC_FIRST_STAGE]
  set least [value $targets SYNC_FIRST_STAGES]
  set first_stages 0
  foreach inst $scan_flops {
    if {[regexp $pattern [$inst getName]]} {
      incr first_stages
    }
  }
  if {$first_stages < $least} {
    error "$first_stages first stages found, at least $least expected"
  }
  set bad {}
  foreach chain $chains {
    set flops [dict get $chain flops]
    if {[llength $flops] > 0 && [regexp $pattern [[lindex $flops end] getName]]} {
      lappend bad "chain [dict get $chain index] ends on [[lindex $flops end] getName]"
    }
  }
  result "scan chain ends" [expr {[llength $bad] == 0}] \
    "[llength $bad] of [llength $chains] chains end on one of $first_stages first stages[expr {[llength $bad] ? " ([sample $bad])" : ""}]" \
    "no chain ends on a synchronizer's first stage"
}

measure "scan spare flops" "every spare flop on a chain" {
  set pattern [value $targets SPARE_FLOPS]
  set spares 0
  set off {}
  foreach inst $scan_flops {
    if {[string match $pattern [$inst getName]]} {
      incr spares
      if {![dict exists $chain_of $inst]} {
        lappend off [$inst getName]
      }
    }
  }
  if {$spares == 0} {
    error "no spare flop matches $pattern"
  }
  result "scan spare flops" [expr {[llength $off] == 0}] \
    "[expr {$spares - [llength $off]}] of $spares on a chain[expr {[llength $off] ? " (off: [sample $off])" : ""}]" \
    "every spare flop on a chain"
}

# TOP OUTLINE AND CHANNELS
if {[dict exists $targets OUTLINE_RATIO]} {
  set ratio_target [dict get $targets OUTLINE_RATIO]
  set ratio_tolerance [value $targets OUTLINE_TOLERANCE]
  measure "outline setting" $ratio_target {
    set setting [value $settings OUTLINE_RATIO]
    result "outline setting" [expr {$setting == $ratio_target}] \
      "width:height $setting in the flow's settings" $ratio_target
  }

  measure outline "width:height $ratio_target +-$ratio_tolerance%, wider than tall" {
    lassign $die x0 y0 x1 y1
    set width [microns [expr {$x1 - $x0}]]
    set height [microns [expr {$y1 - $y0}]]
    set ratio [expr {$width / $height}]
    set off [expr {100.0 * abs($ratio / $ratio_target - 1.0)}]
    result outline [expr {$off <= $ratio_tolerance && $width > $height}] \
      [format "%.3f x %.3f um, width:height %.4f (%.2f%% off)" $width $height $ratio $off] \
      "width:height $ratio_target +-$ratio_tolerance%, wider than tall"
  }
}

if {[dict exists $targets PARTITION_GAP]} {
  set gap_limit [dict get $targets PARTITION_GAP]
  measure "partition gaps" "at most $gap_limit um between neighbours" {
    set boxes {}
    foreach inst $macros {
      dict set boxes [$inst getName] [box_of $inst]
    }
    set names [lsort [dict keys $boxes]]
    if {[llength $names] < 2} {
      error "[llength $names] partitions"
    }
    set neighbours 0
    foreach first $names {
      foreach second $names {
        if {[string compare $first $second] >= 0} {
          continue
        }
        lassign [dict get $boxes $first] ax0 ay0 ax1 ay1
        lassign [dict get $boxes $second] bx0 by0 bx1 by1
        set x_overlap [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set y_overlap [expr {min($ay1, $by1) - max($ay0, $by0)}]
        if {$x_overlap > 0 && $y_overlap > 0} {
          result "gap $first $second" 0 "overlapping" "at most $gap_limit um"
          incr neighbours
          continue
        }
        if {$y_overlap > 0} {
          set between [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
          set gap [expr {max($ax0, $bx0) - min($ax1, $bx1)}]
        } elseif {$x_overlap > 0} {
          set between [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
          set gap [expr {max($ay0, $by0) - min($ay1, $by1)}]
        } else {
          continue
        }
        set blocked 0
        foreach other $names {
          if {$other ne $first && $other ne $second && [overlaps $between [dict get $boxes $other]]} {
            set blocked 1
          }
        }
        if {$blocked} {
          continue
        }
        incr neighbours
        result "gap $first $second" [expr {[microns $gap] <= $gap_limit + 1e-6}] \
          [format "%.3f um" [microns $gap]] "at most $gap_limit um"
      }
    }
    if {$neighbours == 0} {
      error "no neighbouring partitions"
    }
  }
}

finish
