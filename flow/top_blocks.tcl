# PARTITIONS
# Slices lie on the M3 and M5 tracks of the top (x on 0.432 um); the packer
# also has its M4 and M6 pins on the top's tracks (y on 0.192 um).
proc place_block {name x y} {
  set x [expr {floor($x / 0.432 + 1e-6) * 0.432}]
  set y [expr {floor($y / 0.192 + 1e-6) * 0.192}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
}

set west_x [expr {$core_ux - $EAST_GAP - $packer_width - $PACKER_CHANNEL - $SLICE_GAP - 2 * $slice_width}]
set north_y [expr {$core_uy - $slice_height}]
set south_y [expr {$north_y - $ROW_CHANNEL - $slice_height}]
set east_x [expr {$west_x + $slice_width + $SLICE_GAP}]
lassign $SLICE_ORDER slice0 slice1 slice2 slice3
place_block $slice0 $west_x $north_y
place_block $slice1 $east_x $north_y
place_block $slice2 $west_x $south_y
place_block $slice3 $east_x $south_y

set packer [instances_of xfb_packer]
place_block $packer [expr {$core_ux - $EAST_GAP - $packer_width}] [expr {$core_uy - $packer_height}]
