# Lower left corners on the sites, and y on the M4 pitch so that the SRAM pins sit on tracks.
proc place_on_grid {name x y orientation} {
  set x [expr {round($x / 0.054) * 0.054}]
  set y [expr {round($y / 0.048) * 0.048}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

switch $FLOORPLAN_STYLE {
  banks {
    # SLICE SRAMS
    # Each pair faces its pin gap: the left bank mirrored, the right one as drawn.
    set banks [instances_of fakeram7_64x256]
    set bank_y [expr {floor(($core_uy - $bank_height) / 0.048) * 0.048}]
    set x $core_lx
    foreach {left right} $banks {
      place_on_grid $left $x $bank_y MY
      set x [expr {$x + $bank_width + $BANK_GAP}]
      place_on_grid $right $x $bank_y R0
      set x [expr {$x + $bank_width + $BANK_BACK_GAP}]
    }

    # The primitive and index SRAMs close the logic band at its ends, pins inward.
    set band_y [expr {ceil($core_ly / 0.048) * 0.048}]
    place_on_grid [instances_of fakeram_256x64] $core_lx $band_y MY
    place_on_grid [instances_of fakeram7_256x32] [expr {$core_ux - $index_width}] $band_y R0
  }
  top {
    source $flow_dir/top_blocks.tcl
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "Macro %s %s at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
    $inst setPlacementStatus FIRM
  }
}
