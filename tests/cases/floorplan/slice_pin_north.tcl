set bpin [lindex [[$block findBTerm res_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set x0 [$box xMin]
set x1 [$box xMax]
set height [expr {[$box yMax] - [$box yMin]}]
set top [[$block getDieArea] yMax]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x0 [expr {$top - $height}] $x1 $top
