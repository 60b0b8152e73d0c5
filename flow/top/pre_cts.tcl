# Clock tree preparation
source [file join [file dirname [info script]] .. common clock_tree.tcl]

# Clock wire estimate
# The tree is routed on M4 to M7. The platform's clock wire resistance (51
# ohm/um) would make the builder add levels that the routed tree doesn't need.
set_wire_rc -clock -layer M5

# Macros and clock gates
# The builder would put the banks and SRAMs on a macro tree of its own, and with
# the banks' insertion delay it clocked the top's flops 760 ps after the port.
# post_cts.tcl gives the banks a trunk of their own and hangs the SRAMs on the
# register tree.
set ::sram_clock_pins [clock_tree::take_clocks fakeram*]
set ::bank_clock_pins [clock_tree::take_clocks llc_bank]
clock_tree::split_gates 24
