# The pins of the middle fifth of the edge move one fifth west, leaving a gap
# while the span stays whole.
set die [$block getDieArea]
set fifth [expr {([$die xMax] - [$die xMin]) / 5}]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      if {$x0 < [$die xMin] + 2 * $fifth || $x0 >= [$die xMin] + 3 * $fifth} {
        continue
      }
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer [expr {$x0 - $fifth}] $y0 [expr {$x1 - $fifth}] $y1
    }
  }
}
