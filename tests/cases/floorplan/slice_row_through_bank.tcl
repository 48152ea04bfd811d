set bank [lindex [instances_of fakeram7_64x256] 2]
set bank_box [$bank getBBox]
set row [lindex [$block getRows] 0]
odb::dbRow_create $block ROW_THROUGH_BANK [$row getSite] [expr {[$bank_box xMin] - [dbu 5.4]}] \
  [expr {[$bank_box yMin] + [dbu 2.7]}] R0 HORIZONTAL 200 [$row getSpacing]
