# The west column's lower bank goes back to the drawn orientation.
set bank [lindex [instances_of fakeram7_64x256] 0]
lassign [$bank getLocation] x y
move $bank $x $y R0
