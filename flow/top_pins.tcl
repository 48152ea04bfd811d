# TOP PINS
# AXI ports face the packer's own pins across the east gap, on the same
# layer and track, so that each is one straight wire.
set packer_inst [[ord::get_db_block] findInst [instances_of xfb_packer]]
lassign [$packer_inst getLocation] packer_x packer_y
set die [[ord::get_db_block] getDieArea]
set die_ux [expr {double([$die xMax]) / $dbu}]
foreach name [signal_ports axi_*] {
  set mterm [[$packer_inst getMaster] findMTerm $name]
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set layer [[$box getTechLayer] getName]
  set y [expr {($packer_y + ([$box yMin] + [$box yMax]) / 2.0) / $dbu}]
  place_pin -pin_name $name -layer $layer -location [list $die_ux $y] -force_to_die_boundary
}

# West: the shader and descriptor ports, clock and reset beside the south
# slice row, halfway between the strip and the row channel that they feed.
lassign [inst_box [lindex $SLICE_ORDER 2]] south_lx south_ly south_ux south_uy
set west [concat [signal_ports sw_*] [signal_ports wgd_*] [signal_ports clk] [signal_ports rst_n]]
set_io_pin_constraint -region [format "left:%.3f-%.3f" $south_ly $south_uy] -pin_names $west

# South: APB, scan, the APB clock and reset.
place_scan_pins $core_lx $core_ux M5
set south {}
foreach name [signal_ports *] {
  if {$name ni $west} {
    lappend south $name
  }
}
set_io_pin_constraint -region bottom:* -pin_names $south
