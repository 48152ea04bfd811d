# The first pair's mirrored bank goes back to the drawn orientation.
lassign [instances_of fakeram7_64x256] left right
lassign [$left getLocation] x y
move $left $x $y [$right getOrient]
