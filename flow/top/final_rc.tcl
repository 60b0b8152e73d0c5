# Resistance of the grid layers
# The platform gives M8 and M9 none. The values are the extraction rules' figures
# per micron for the two layers.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Threshold-voltage swap on the routed database (flow/common/vt_swap.tcl)
# Detailed routing costs the paths that global route's repair left just above its margin:
# in run top-route-6 nine update queue paths read -14.6 ps at SS, at sign-off and in the
# flow's own extraction alike. The swap takes them back without a new route. A session of
# its own extracts the layout and plans the swaps; this one applies them before the final
# database is written.
if {[env_var_exists_and_non_empty VT_SWAP_SETUP_TARGET]} {
  source [file join [file dirname [file normalize [info script]]] .. common vt_swap.tcl]
  vt_swap::plan_and_apply
}
