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

# Way gates
# The SRAMs' clock nets come from the two way gates, which post_cts.tcl splits
# into one copy beside each SRAM, tapped from the register tree. Their clock
# pins leave the clock net too, so that the tree does not balance them as
# sinks where placement left them.
set ::way_gates {}
foreach net_name [lsort -unique [lmap entry $::sram_clock_pins { lindex $entry 1 }]] {
  set gate [[[ord::get_db_block] findNet $net_name] getFirstOutput]
  if {$gate eq "NULL" || ![string match ICG* [[[$gate getInst] getMaster] getName]]} {
    utl::error FLW 55 "SRAM clock net $net_name is not driven by a clock gate"
  }
  set gate [$gate getInst]
  set clock_pin [$gate findITerm CLK]
  lappend ::way_gates [list [$gate getName] $net_name [[$clock_pin getNet] getName]]
  $clock_pin disconnect
}
utl::info FLW 56 "took [llength $::way_gates] SRAM clock gates off the clock net"
clock_tree::split_gates 24
