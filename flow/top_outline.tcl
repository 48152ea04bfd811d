# TOP OUTLINE
# The die takes its width from the partitions and channels and its height from
# the 3:2 outline; the strip gets what is left below the slice rows.
lassign [macro_size xfb_slice] slice_width slice_height
lassign [macro_size xfb_packer] packer_width packer_height
set rows_height [expr {2 * $slice_height + $ROW_CHANNEL}]
if {abs($packer_height - $rows_height) > 0.6} {
  puts [format "Top outline: packer %.2f um tall against %.2f um of slice rows" $packer_height $rows_height]
}
set core_width [expr {2 * $slice_width + $SLICE_GAP + $PACKER_CHANNEL + $packer_width + $EAST_GAP}]
set die_width [snap_up [expr {$core_width + 2 * $CORE_MARGIN}] $DIE_STEP_X]
set core_height [expr {$die_width / $OUTLINE_RATIO - 2 * $CORE_MARGIN}]
set strip_height [expr {$core_height - max($rows_height, $packer_height)}]
puts [format "Top outline: strip %.2f um tall" $strip_height]
