# A synchronizer's first stage is cut out of its chain and put at the end,
# in front of scan_out.
set first_stage ""
foreach index {20 21 22 23 24} {
  set flops [chain_flops $index]
  foreach flop [lrange $flops 0 end-1] {
    if {[regexp {(^|\.)stage1\$} [$flop getName]]} {
      set first_stage $flop
      break
    }
  }
  if {$first_stage ne ""} {
    break
  }
}
if {$first_stage eq ""} {
  error "no first stage inside a chain"
}
set position [lsearch $flops $first_stage]
set after [lindex $flops [expr {$position + 1}]]
set in_net [[$first_stage findITerm SI] getNet]
reconnect $after SI $in_net
reconnect $first_stage SI [[[lindex $flops end] findITerm QN] getNet]

set scan_out [$block findBTerm "scan_out\[$index\]"]
set out_net [[$first_stage findITerm QN] getNet]
$scan_out disconnect
$scan_out connect $out_net
puts "[$first_stage getName] now ends chain $index"
