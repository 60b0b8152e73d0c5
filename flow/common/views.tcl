# Hand-off views of a routed level at one corner
#
# VIEW_CORNER names the corner. Each corner needs a session of its own: with
# several loaded, write_timing_model gives every view the slow corner's
# clock-to-output, which would hide hold misses a level up.
#
# VIEW_MODE names the sign-off mode whose constraints the views are written
# under, shift for both levels: it times every port, the scan enable for setup
# too, while func differs only by holding the scan ports still, which the level
# above does by its own case analysis. The flow's constraints (no mode) must not
# reach a view: their exceptions (the bank's scan enable without setup, the
# top's early derate on the banks and its bound on the scan ports) are there
# for repair alone, and write_timing_model drops or keeps arcs by them.

set design $::env(DESIGN_NAME)
set view_corner $::env(VIEW_CORNER)
set libraries [dict get {slow SLOW_LIB_FILES typical TYPICAL_LIB_FILES fast FAST_LIB_FILES} $view_corner]
set views $::env(VIEW_DIR)
file mkdir $views
if {![info exists ::env(VIEW_MODE)] || $::env(VIEW_MODE) ni {func shift}} {
  utl::error FLW 756 "VIEW_MODE must name a sign-off mode (func or shift)"
}
set ::SIGNOFF_MODE $::env(VIEW_MODE)

source $::env(PLATFORM_TCL)
foreach library $::env($libraries) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Constraints without drivers
# write_timing_model would count the clock port's driving cell into every arc,
# and the netlist a level up drives the ports anyway.
set sdc [open $::env(VIEW_SDC)]
set lines [split [read $sdc] "\n"]
close $sdc
set view_sdc $views/${design}_views.sdc
set copy [open $view_sdc w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] "\n"]
close $copy
set ::clock_tree_built 1
source $view_sdc

# Insertion delay and skew at this corner
set ::report_stage views_$view_corner
source [file join [file dirname [info script]] stage_report.tcl]

# Clock budget at this corner
# The mean flop insertion from the extracted parasitics is the one figure that the
# level above balances its tree against and that the clock table checks.
set budget_line [lsearch -inline -regexp $lines {^clock clk \S+ flops \d+ mean }]
if {![regexp {mean ([0-9.]+)} $budget_line -> budget]} {
  utl::error FLW 77 "no mean flop insertion of clk at $view_corner"
}
set budget_file [open $views/${design}_clock_$view_corner.txt w]
puts $budget_file "mean_flop_insertion_ps $budget"
close $budget_file

write_timing_model -library_name ${design}_$view_corner -cell_name $design $views/${design}_$view_corner.lib
if {$view_corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
