# The index SRAM turns its pins to the primitive SRAM's back.
set index [instances_of fakeram7_256x32]
lassign [$index getLocation] x y
move $index $x $y R0
