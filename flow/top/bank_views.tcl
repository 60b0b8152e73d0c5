# Abstract and timing view of the placed llc_bank for the top level, one corner a session
# A session with several corners loaded gives every view the slow clock-to-output, which
# hides hold misses at the top, so the makefile runs this once for each corner.

set corner $::env(VIEW_CORNER)
set odb $::env(BANK_ODB)
set out $::env(TOP_VIEWS)

foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $odb

# The bank's constraints without its port drivers. write_timing_model counts a driving
# cell on the clock port into every arc (25 ps), which would make hold at the top look
# better than flat timing.
set sdc [open $::env(BANK_SDC)]
set filtered [open $out/llc_bank_views.sdc w]
while {[gets $sdc line] >= 0} {
  if {[regexp {^\s*set_driving_cell\M} $line]} continue
  puts $filtered $line
}
close $sdc
close $filtered
read_sdc $out/llc_bank_views.sdc

source $::env(PLATFORM_DIR)/setRC.tcl
set stage [lindex [regexp -inline {^(\d)} [file tail $odb]] 1]
set spef [file rootname $odb].spef
if {$stage >= 6 && [file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name llc_bank_$corner -cell_name llc_bank $out/llc_bank_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/llc_bank.lef
}
set source [open $out/source.txt w]
puts $source "Views of llc_bank from [file tail $odb], written by flow/top/bank_views.tcl"
close $source
puts "bank_views: $corner view of [file tail $odb] in $out"
