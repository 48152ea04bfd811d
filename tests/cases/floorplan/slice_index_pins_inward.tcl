set index [instances_of fakeram7_256x32]
lassign [$index getLocation] x y
move $index $x $y MY
