# Idle run of the final report's threshold-voltage swap (make -f flow/eco/eco.mk top-vt-idle-check)
# Loads the routed and filled database as the final report does, runs the final report's PRE
# hook with a setup target that no path is under, and writes the database for comparison
# with the one it read.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(PRE_FINAL_REPORT_TCL)
write_db $::env(VT_IDLE_OUTPUT)
