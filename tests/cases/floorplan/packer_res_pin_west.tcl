# A result pin moved to the middle of the west edge: the whole result bus
# enters at the foot.
set bpin [lindex [[$block findBTerm "res_data\[0\]"] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set y0 [expr {[[$block getDieArea] yMax] / 2}]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer 0 $y0 $width [expr {$y0 + $height}]
