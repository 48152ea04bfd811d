# Chains by location: each clock's scan flops are cut into vertical strips of
# equal count, one a chain, and each strip is walked up its left half and
# down its right half, so that both ends meet the chain's ports on the south edge.
set stitch_block [ord::get_db_block]
set dbu [$stitch_block getDbUnitsPerMicron]

# The flop that a synchronizer's first stage feeds, through at most two gates
# (buffers or its reset gate); empty unless there is exactly one.
proc flop_follower {inst} {
  set found {}
  set frontier [list [[$inst findITerm QN] getNet]]
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || $load eq $inst} {
          continue
        }
        if {[is_scan_flop $load]} {
          if {[[$iterm getMTerm] getName] eq "D" && $load ni $found} {
            lappend found $load
          }
        } elseif {![[$load getMaster] isBlock]} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal]} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  if {[llength $found] == 1} {
    return [lindex $found 0]
  }
  return ""
}

proc is_sync_first {inst} {
  global SCAN_SYNC_FIRST
  foreach pattern $SCAN_SYNC_FIRST {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc serpentine {flops upward} {
  set band 1.08
  set bands {}
  foreach flop $flops {
    lassign $flop inst x y
    dict lappend bands [expr {int(floor($y / $band))}] $flop
  }
  set keys [lsort -integer [dict keys $bands]]
  if {!$upward} {
    set keys [lreverse $keys]
  }
  set order {}
  set east 1
  foreach key $keys {
    set row [lsort -real -index 1 [dict get $bands $key]]
    if {!$east} {
      set row [lreverse $row]
    }
    set order [concat $order $row]
    set east [expr {!$east}]
  }
  return $order
}

proc link_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_link_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

# SCAN FLOPS BY CLOCK
set by_clock {}
foreach inst [$stitch_block getInsts] {
  if {[is_scan_flop $inst]} {
    lassign [$inst getLocation] x y
    dict lappend by_clock [clock_port [[$inst findITerm CLK] getNet]] \
      [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}

foreach {clock chains} $SCAN_CHAINS {
  if {![dict exists $by_clock $clock]} {
    error "Scan stitch: no scan flop on clock $clock"
  }
  set flops [dict get $by_clock $clock]

  # A synchronizer's first stage is followed by its own second stage.
  set followers {}
  foreach flop $flops {
    set inst [lindex $flop 0]
    if {[is_sync_first $inst]} {
      set follower [flop_follower $inst]
      if {$follower ne ""} {
        dict set followers [$inst getName] $follower
      }
    }
  }
  set following {}
  dict for {first follower} $followers {
    lappend following [$follower getName]
  }
  set placed {}
  foreach flop $flops {
    if {[[lindex $flop 0] getName] ni $following} {
      lappend placed $flop
    }
  }

  set placed [lsort -real -index 1 $placed]
  set count [llength $chains]
  set total [llength $placed]
  for {set strip 0} {$strip < $count} {incr strip} {
    set chain [lindex $chains $strip]
    set members [lrange $placed [expr {$strip * $total / $count}] [expr {($strip + 1) * $total / $count - 1}]]
    set middle [expr {[llength $members] / 2}]
    set order [concat [serpentine [lrange $members 0 [expr {$middle - 1}]] 1] \
      [serpentine [lrange $members $middle end] 0]]

    set chain_insts {}
    foreach flop $order {
      set inst [lindex $flop 0]
      lappend chain_insts $inst
      if {[dict exists $followers [$inst getName]]} {
        lappend chain_insts [dict get $followers [$inst getName]]
      }
    }
    if {[is_sync_first [lindex $chain_insts end]]} {
      set chain_insts [concat [lrange $chain_insts 0 end-2] [lindex $chain_insts end] [lindex $chain_insts end-1]]
    }

    # Scan in to the first SI, each QN to the next SI, the last QN to scan out.
    set scan_in [$stitch_block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    foreach inst $chain_insts {
      [$inst findITerm SI] connect $previous
      set previous [link_net $inst]
    }
    set scan_out [$stitch_block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    if {[llength [$previous getBTerms]] > 0} {
      # The last flop also drives a port of its own: scan out gets a buffer.
      set last [lindex $chain_insts end]
      set buffer [odb::dbInst_create $stitch_block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
      [$buffer findITerm A] connect $previous
      set previous [odb::dbNet_create $stitch_block "scan_out_net_$chain"]
      [$buffer findITerm Y] connect $previous
      lassign [$last getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    $scan_out connect $previous
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      foreach iterm [$old_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old_net
    }
    puts "Scan stitch: chain $chain on $clock, [llength $chain_insts] flops"
  }
}

# Tie cells left without loads by the scan outputs go too.
foreach inst [$stitch_block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set output [$inst findITerm L]
    if {$output eq "NULL"} {
      set output [$inst findITerm H]
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
      odb::dbInst_destroy $inst
    } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}
global_connect
