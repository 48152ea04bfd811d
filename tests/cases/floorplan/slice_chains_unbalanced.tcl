# A run of 200 flops moves from chain 0 into chain 1.
set donor [chain_flops 0]
set taker [chain_flops 1]
set first [lindex $donor 100]
set last [lindex $donor 299]
set before_run [[lindex $donor 99] findITerm QN]
set after_run [lindex $donor 300]
set host [lindex $taker 100]
set host_next [lindex $taker 101]
set run_in [[$first findITerm SI] getNet]
set run_out [[$last findITerm QN] getNet]
set host_out [[$host findITerm QN] getNet]

reconnect $after_run SI $run_in
reconnect $first SI $host_out
reconnect $host_next SI $run_out
