set flop [lindex [chain_flops 1] 100]
[$flop findITerm SI] disconnect
