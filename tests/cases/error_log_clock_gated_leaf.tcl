# Bad input of the error log clock check: the first new flop is clocked from the hint
# table's gated SRAM branch instead of its neighbour's leaf.

set flop [lindex $new_flops 0]
set gated [$block findNet u_prefetch.u_hint_table.sram_clk]
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $gated
