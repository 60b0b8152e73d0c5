# Resistance of the grid layers
# The platform gives M8 and M9 none. The values are the extraction rules' figures
# per micron for the two layers.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Threshold-voltage swap on the routed database (flow/common/vt_swap.tcl)
# Detailed routing costs the paths that global route's repair left just above its margin:
# in run top-route-6 nine update queue paths read -14.6 ps at SS, at sign-off and in the
# flow's own extraction alike. The swap takes them back without a new route. It times the
# extracted layout at both corners, so the parasitics are read here once; the final report
# extracts the same wires again afterwards.
if {[env_var_exists_and_non_empty VT_SWAP_SETUP_TARGET]} {
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/6_vt_swap.spef
  foreach scene [sta::scenes] {
    read_spef -corner $scene $::env(OBJECTS_DIR)/6_vt_swap.spef
  }
  source [file join [file dirname [file normalize [info script]]] .. common vt_swap.tcl]
  vt_swap::run
}
