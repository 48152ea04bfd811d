set packer [instances_of xfb_packer]
lassign [$packer getLocation] x y
move $packer [expr {$x + [dbu 1.296]}] $y
