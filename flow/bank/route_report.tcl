# Figures and worst paths of the routed bank, from its extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]

set ::report_stage 6_final
source [file join [file dirname [info script]] .. common stage_report.tcl]

set paths $::env(REPORTS_DIR)/6_final_paths.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $paths
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $paths
