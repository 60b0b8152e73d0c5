# Planning session of the threshold-voltage swap (vt_swap.tcl), started by the final
# report's PRE hook with the final report's environment. It extracts the routed and filled
# database, plans the swaps and writes them as a list; it never writes the database.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_vt_swap.spef
foreach scene [sta::scenes] {
  read_spef -corner $scene $::env(OBJECTS_DIR)/6_vt_swap.spef
}
source [file join [file dirname [file normalize [info script]]] vt_swap.tcl]
vt_swap::run
vt_swap::write_plan $::env(OBJECTS_DIR)/6_vt_swap_plan.tcl
