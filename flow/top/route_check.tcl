# Global route of the placed llc_slice, before the clock tree, for congestion and timing
# with routed parasitics at the slow corner

foreach lef $::env(TIMING_LEFS) {
  read_lef $lef
}
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_ODB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MIN_CLK_ROUTING_LAYER) M4
set ::env(MAX_ROUTING_LAYER) M7
source $::env(PLATFORM_DIR)/fastroute.tcl

global_route -congestion_report_file $::env(ROUTE_REPORT) -allow_congestion -verbose
estimate_parasitics -global_routing
report_wns
report_tns
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1

# Repair with routed parasitics, as the flow does after global routing
if {$::env(ROUTE_REPAIR)} {
  set_dont_use $::env(DONT_USE_CELLS)
  repair_timing -setup -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(ROUTE_REPORT) -allow_congestion
  estimate_parasitics -global_routing
  report_wns
  report_tns
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay max -fields {fanout cap slew} -digits 1
}
