# PACKER: bit slice b holds bit b of every result dword, lane and beat, so
# its pins share one stretch of the edge.
set east_top [expr {$core_uy - $PIN_CONTROL_HEIGHT}]
set slice_height [expr {($east_top - $core_ly) / 32}]

proc bit_slice_region {edge bit} {
  global core_ly slice_height
  set from [expr {$core_ly + $bit * $slice_height}]
  return [format "%s:%.3f-%.3f" $edge $from [expr {$from + $slice_height}]]
}

for {set bit 0} {$bit < 32} {incr bit} {
  set east {}
  for {set lane 0} {$lane < 16} {incr lane} {
    lappend east "axi_wdata\[[expr {32 * $lane + $bit}]\]"
    if {$bit % 8 == 0} {
      lappend east "axi_wstrb\[[expr {4 * $lane + $bit / 8}]\]"
    }
  }
  set_io_pin_constraint -region [bit_slice_region right $bit] -pin_names $east

  if {$bit >= $PIN_WEST_FROM_BIT} {
    set west {}
    for {set dword 0} {$dword < 26} {incr dword} {
      lappend west "res_data\[[expr {32 * $dword + $bit}]\]"
    }
    set_io_pin_constraint -region [bit_slice_region left $bit] -pin_names $west
  }
}

set control {}
foreach name [signal_ports axi_*] {
  if {![string match axi_wdata* $name] && ![string match axi_wstrb* $name]} {
    lappend control $name
  }
}
set_io_pin_constraint -region [format "right:%.3f-%.3f" $east_top $core_uy] -pin_names $control

place_scan_pins $core_lx $core_ux M5
set foot {}
foreach name [signal_ports *] {
  if {[string match axi_* $name]} {
    continue
  }
  if {[regexp {^res_data\[(\d+)\]$} $name -> index] && $index % 32 >= $PIN_WEST_FROM_BIT} {
    continue
  }
  lappend foot $name
}

# The results come from the top's select pipeline to the west, the
# configuration from its APB logic under the column's east end, so each takes
# its share of the foot on that side and the two buses do not cross.
set results [lsearch -all -inline -glob $foot res_data*]
set rest [lsearch -all -inline -not -glob $foot res_data*]
set split [expr {$core_lx + ($core_ux - $core_lx) * [llength $results] / double([llength $foot])}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $core_lx $split] -pin_names $results
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $split $core_ux] -pin_names $rest
