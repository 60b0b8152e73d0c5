# Clock arrivals at the registers of llc_bank's ports, one corner a session

set out $::env(BANK_OUT)
file mkdir $out
set started [clock seconds]

# Libraries, layout and parasitics
suppress_message STA 1212
foreach lib $::env(BANK_LIBS) {
  read_liberty $lib
}
read_db $::env(BANK_ODB)
read_spef $::env(BANK_SPEF)

# Constraints, as sign-off reads them
# The SDC is a Tcl script with its own mode switch and port budget helper, so it is
# sourced rather than read. Its reference register is chosen on the propagated tree.
set ::SIGNOFF_MODE $::env(BANK_MODE)
set ::clock_tree_built 1
source $::env(BANK_SDC)
set_propagated_clock [all_clocks]
report_parasitic_annotation -report_unannotated > $out/annotation.rpt

set figures [open $out/figures.tsv w]
puts $figures "mode\t$::env(BANK_MODE)"
puts $figures "corner\t$::env(BANK_CORNER)"
puts $figures "flop_mean\t[mean_clock_arrival clk]"
foreach chosen [array names ::clock_arrival::chosen] {
  lassign [split $chosen ,] clock pin
  puts $figures "reference_$clock\t$pin"
}

# Clock pins of flops and SRAMs
# Each row also names the cell that drives the pin's clock net, and gives the
# register's place in um.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sinks [open $out/clock_sinks.tsv w]
puts $sinks "kind\tpin\tearly\tlate\tdriver\tx\ty"
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set kind [expr {[[$inst getMaster] isBlock] ? "sram" : "flop"}]
  set driver [[[$iterm getNet] getFirstOutput] getInst]
  lassign [$inst getLocation] x y
  puts $sinks [join [list $kind [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \
    "[$driver getName] ([[$driver getMaster] getName])" \
    [format %.2f [expr {double($x) / $dbu}]] [format %.2f [expr {double($y) / $dbu}]]] \t]
}
close $sinks

# Registers on port paths
# Captures are the endpoints of paths from the data inputs, which leaves out what case
# analysis holds still (scan_en and scan_in in func). Launches are the starts of
# the outputs' fan-in.
set registers [open $out/port_registers.tsv w]
set inputs {}
foreach port [all_inputs] {
  if {![sta::is_clock_src [sta::get_port_pin $port]]} { lappend inputs $port }
}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set end [get_property $path endpoint]
  if {![$end is_top_level_port]} {
    puts $registers [get_full_name $end]
  }
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
  if {![$pin is_top_level_port]} {
    puts $registers [get_full_name $pin]
  }
}
close $registers

puts $figures "complete\t[expr {[clock seconds] - $started}]"
close $figures
puts "bank_ports_session: done in [expr {[clock seconds] - $started}] s"
