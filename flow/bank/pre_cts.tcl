# Clock tree preparation
source [file join [file dirname [info script]] .. common clock_tree.tcl]

# Clock wire estimate
# The tree is routed on M4 to M6. The platform's clock wire resistance (51
# ohm/um) would make the builder add levels that the routed tree doesn't need.
set_wire_rc -clock -layer M5

# SRAMs and clock gates
# post_cts.tcl hangs the SRAMs on the register tree. Each of the bank's clock
# gates loads 500 flops or more before the split.
set ::sram_clock_pins [clock_tree::take_clocks fakeram*]
clock_tree::split_gates 24
