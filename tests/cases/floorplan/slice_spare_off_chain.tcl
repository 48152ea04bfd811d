# The flop after the first spare takes the spare's scan input, so the spare
# drops off its chain.
foreach index {0 1 2 3} {
  set flops [chain_flops $index]
  set position [lsearch -glob [lmap flop $flops {$flop getName}] spare_*]
  if {$position >= 0 && $position < [llength $flops] - 1} {
    set spare [lindex $flops $position]
    set net [[$spare findITerm SI] getNet]
    [$spare findITerm SI] disconnect
    reconnect [lindex $flops [expr {$position + 1}]] SI $net
    puts "Spare [$spare getName] off chain $index"
    break
  }
}
