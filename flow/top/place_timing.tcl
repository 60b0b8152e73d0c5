# Placed timing of llc_slice at the slow corner, with placement parasitics and ideal clocks

foreach lef $::env(TIMING_LEFS) {
  read_lef $lef
}
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_ODB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_wns
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Failing endpoints by register group
set groups [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set name [get_full_name [get_property $path endpoint]]
  regsub {(\[[0-9]+\])*(\$[^/]*)?/[A-Za-z_]+$} $name {} name
  regsub {\[[0-9]+\].*} $name {} name
  dict incr groups $name
}
puts "Failing endpoints by group:"
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
  puts [format "  %6d %s" $count $name]
}
