# Bad input of the error log clock check: the last new flop is clocked from a ring_clk leaf
# of the ring stop.

set flop [lindex $new_flops end]
set ring_flop [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] {u_ring_stop.frame*}] 0]
set leaf [[[$block findInst $ring_flop] findITerm CLK] getNet]
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $leaf
