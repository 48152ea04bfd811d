# Lower left corners on the sites, and y on the M4 pitch so that the SRAM pins sit on tracks.
proc place_on_grid {name x y orientation} {
  set x [expr {round($x / 0.054) * 0.054}]
  set y [expr {round($y / 0.048) * 0.048}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

switch $FLOORPLAN_STYLE {
  band {
    # SLICE SRAMS
    # The west column is mirrored, so that both columns face the band with
    # their pin edges. Banks 0 and 1 stand in the west column, 2 and 3 in the
    # east, both above the pin strip.
    set banks [instances_of fakeram7_64x256]
    set east_x [expr {floor(($core_ux - $bank_width) / 0.054) * 0.054}]
    set y [expr {ceil(($core_ly + $PIN_STRIP) / 0.048) * 0.048}]
    foreach {west east} [list [lindex $banks 0] [lindex $banks 2] [lindex $banks 1] [lindex $banks 3]] {
      place_on_grid $west $core_lx $y MY
      place_on_grid $east $east_x $y R0
      set y [expr {$y + $bank_height + $BANK_STACK_GAP}]
    }

    # The primitive and index SRAMs stand back to back at the north end of
    # the band, each with its pins toward a column.
    set pair_x [expr {($core_lx + $bank_width + $east_x - $primitive_width - $BANK_BACK_GAP - $index_width) / 2}]
    place_on_grid [instances_of fakeram_256x64] $pair_x \
      [expr {floor(($core_uy - $primitive_height) / 0.048) * 0.048}] R0
    place_on_grid [instances_of fakeram7_256x32] [expr {$pair_x + $primitive_width + $BANK_BACK_GAP}] \
      [expr {floor(($core_uy - $index_height) / 0.048) * 0.048}] MY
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
