# Setup timing of the placed bank at the slow corner
#
# Reads the database that PLACE_TIMING_STAGE names (default 3_6, after the
# stock repair_timing) with placement parasitics, and writes the summary and
# the worst paths to the reports folder.

source $::env(SCRIPTS_DIR)/load.tcl
set stage 3_6_place_repair_timing
if {[info exists ::env(PLACE_TIMING_STAGE)]} {
  set stage $::env(PLACE_TIMING_STAGE)
}
load_design $stage.odb 2_floorplan.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/place_timing_$stage.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $report
report_worst_slack -max -digits 1
report_tns -max -digits 1
