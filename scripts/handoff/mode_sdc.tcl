# Constraints of one level in one mode, as the timer resolves them on the routed netlist
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)
read_spef $::env(HANDOFF_SPEF)

set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(HANDOFF_OUT)
