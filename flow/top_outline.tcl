# TOP OUTLINE
# The strip along the south edge is sized for the top's own cells and the
# east-west wires of its cut; the west column takes whatever width the 3:2
# outline leaves beside the partitions and channels.
lassign [macro_size xfb_slice] slice_width slice_height
lassign [macro_size xfb_packer] packer_width packer_height
set rows_height [expr {2 * $slice_height + $ROW_CHANNEL}]
if {abs($packer_height - $rows_height) > 0.6} {
  puts [format "Top outline: packer %.2f um tall against %.2f um of slice rows" $packer_height $rows_height]
}
set core_height [expr {max($rows_height, $packer_height) + $STRIP_HEIGHT}]
set die_height [snap_up [expr {$core_height + 2 * $CORE_MARGIN}] $DIE_STEP_Y]
set core_height [expr {$die_height - 2 * $CORE_MARGIN}]
set east_width [expr {2 * $slice_width + $SLICE_GAP + $PACKER_CHANNEL + $packer_width + $EAST_GAP}]
set core_width [expr {$die_height * $OUTLINE_RATIO - 2 * $CORE_MARGIN}]
set west_column [expr {$core_width - $east_width}]
if {$west_column < $WEST_COLUMN_MIN} {
  set core_width [expr {$east_width + $WEST_COLUMN_MIN}]
  set west_column $WEST_COLUMN_MIN
}
puts [format "Top outline: west column %.2f um wide, strip %.2f um tall" $west_column \
  [expr {$core_height - max($rows_height, $packer_height)}]]
