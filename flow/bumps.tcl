# BUMP FEEDS
# Each rail is fed on its M9 straps under bump pads at BUMP_PITCH in both
# directions, VSS offset by half a pitch from VDD. The feed points, several
# along the strap under each pad, go to a file for the IR drop analysis.
set feeds [open $pnr_dir/power_sources.txt w]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set die_uy [expr {double([$die yMax]) / $dbu}]
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox getTechLayer] ne "NULL" && [[$sbox getTechLayer] getName] eq "M9"} {
        lappend straps [expr {([$sbox xMin] + [$sbox xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set straps [lsort -real -unique $straps]
  set shift [expr {$net_name eq "VDD" ? 0.0 : $BUMP_PITCH / 2}]
  set count 0
  set last_x -1e9
  foreach x $straps {
    if {$x - $last_x < $BUMP_PITCH - 0.5} {
      continue
    }
    set last_x $x
    for {set y [expr {$BUMP_PITCH / 2 + $shift}]} {$y < $die_uy - $BUMP_PAD / 2} {set y [expr {$y + $BUMP_PITCH}]} {
      for {set offset [expr {-$BUMP_PAD / 2}]} {$offset <= $BUMP_PAD / 2} {set offset [expr {$offset + 4.0}]} {
        puts $feeds [format "%s M9 %.3f %.3f" $net_name $x [expr {$y + $offset}]]
      }
      incr count
    }
  }
  puts "Bump feeds: $count pads on $net_name"
}
close $feeds
