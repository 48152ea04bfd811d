# A flop half a micron west of an east bank, inside its halo.
set bank [lindex [instances_of fakeram7_64x256] 2]
set flop [lindex [instances_of SDFHx1_ASAP7_75t_R] 0]
set bank_box [$bank getBBox]
$flop setLocation [expr {[$bank_box xMin] - [dbu 0.5] - [[$flop getMaster] getWidth]}] \
  [expr {[$bank_box yMin] + [dbu 5.4]}]
