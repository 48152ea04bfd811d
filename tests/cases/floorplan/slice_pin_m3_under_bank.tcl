# One pin under the west column moves from M5 to M3.
set bank_box [[lindex [instances_of fakeram7_64x256] 0] getBBox]
set m3 [[ord::get_db_tech] findLayer M3]
foreach bterm [$block getBTerms] {
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq "" || [string match scan_* [$bterm getName]]} {
    continue
  }
  set box [lindex [$bpin getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$x > [$bank_box xMin] && $x < [$bank_box xMax] && [[$box getTechLayer] getName] eq "M5"} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $m3 $x0 $y0 $x1 $y1
    puts "Pin [$bterm getName] on M3"
    break
  }
}
