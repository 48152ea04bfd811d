# Each chain's ports sit together at the middle of its share of the edge,
# where the stitcher starts and ends that chain.
proc place_scan_pins {x_from x_to layer} {
  global SCAN_CHAINS
  set chains {}
  foreach {clock indexes} $SCAN_CHAINS {
    set chains [concat $chains $indexes]
  }
  set step [expr {($x_to - $x_from) / [llength $chains]}]
  set position 0
  foreach chain $chains {
    set x [expr {$x_from + ($position + 0.5) * $step}]
    place_pin -pin_name "scan_in\[$chain\]" -layer $layer -location [list [expr {$x - 0.5}] 0] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer $layer -location [list [expr {$x + 0.5}] 0] -force_to_die_boundary
    incr position
  }
}

switch $FLOORPLAN_STYLE {
  band {
    # SLICE: every signal on the south edge, over its whole width
    set pin_from $core_lx
    set pin_to $core_ux
    place_scan_pins $pin_from $pin_to M5
    set_io_pin_constraint -region bottom:$pin_from-$pin_to -pin_names [signal_ports *]
  }
  column {
    source $flow_dir/packer_pins.tcl
  }
  top {
    source $flow_dir/top_pins.tcl
  }
}

place_pins -hor_layers $PIN_LAYERS_HOR -ver_layers $PIN_LAYERS_VER

# The slice keeps the placer's order but spreads its pins over the whole
# edge, so that the north slices' buses come down over the south ones at even
# density on M7. Scan ports stay where their chains end. M3 is blocked under
# the banks, so pins there are on M5 alone.
if {$FLOORPLAN_STYLE eq "band"} {
  set bank_spans {}
  foreach bank [instances_of fakeram7_64x256] {
    lassign [inst_box $bank] x0 y0 x1 y1
    lappend bank_spans [list [expr {$x0 - $MACRO_HALO}] [expr {$x1 + $MACRO_HALO}]]
  }
  set order {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [string match scan_in* [$bterm getName]]
        || [string match scan_out* [$bterm getName]]} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend order [list [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
  }
  set order [lsort -real -index 1 $order]
  set step [expr {($pin_to - $pin_from) / [llength $order]}]
  set position 0
  foreach item $order {
    set x [expr {$pin_from + ($position + 0.5) * $step}]
    set layer [lindex $PIN_LAYERS_VER [expr {$position % [llength $PIN_LAYERS_VER]}]]
    foreach span $bank_spans {
      if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
        set layer M5
      }
    }
    place_pin -pin_name [lindex $item 0] -layer $layer -location [list $x 0] -force_to_die_boundary
    incr position
  }
}
