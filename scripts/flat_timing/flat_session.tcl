# Flat timing of llc_slice with every llc_bank expanded, one mode and one corner a session

set out $::env(FLAT_OUT)
file mkdir $out
set started [clock seconds]

# Libraries and netlists
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design llc_slice

set banks {}
foreach cell [get_cells -filter "ref_name == llc_bank" *] {
  lappend banks [get_full_name $cell]
}
if {![llength $banks]} {
  error "no llc_bank instance in $::env(FLAT_TOP_NETLIST)"
}

# Parasitics
read_spef $::env(FLAT_TOP_SPEF)
foreach bank $banks {
  read_spef -path $bank $::env(FLAT_BANK_SPEF)
}
report_parasitic_annotation -report_unannotated > $out/annotation.rpt

# Constraints
# The tree is built at both levels, so the SDC finds its reference registers by
# propagated clock arrival. The top's own sign-off reads each bank and SRAM as a block,
# which the port budget helper leaves out of the mean arrival. Here the banks are
# expanded, so we hide their registers and every SRAM from the helper while the SDC is
# read. Counted, the bank flops moved the reference 29 ps later (top-route-2 at SS), and
# every input budget with it.
set ::SIGNOFF_MODE $::env(FLAT_MODE)
set ::clock_tree_built 1
rename ::sta::all_registers ::sta::all_registers_unfiltered
proc ::sta::all_registers {args} {
  set found [::sta::all_registers_unfiltered {*}$args]
  if {"-clock_pins" ni $args} {
    return $found
  }
  set kept {}
  foreach pin $found {
    set name [get_full_name $pin]
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    if {[lsearch -exact $::banks [lindex [split $name /] 0]] >= 0} continue
    lappend kept $pin
  }
  return $kept
}
read_sdc $::env(FLAT_SDC)
rename ::sta::all_registers {}
rename ::sta::all_registers_unfiltered ::sta::all_registers
foreach chosen [array names ::clock_arrival::chosen] {
  lassign [split $chosen ,] clock pin
  if {[lsearch -exact $banks [lindex [split $pin /] 0]] >= 0} {
    error "the reference register of $clock lies in a bank: $pin"
  }
}
set_propagated_clock [all_clocks]
puts "flat_session: loaded in [expr {[clock seconds] - $started}] s"

# Whole design
set figures [open $out/figures.tsv w]
puts $figures "mode\t$::env(FLAT_MODE)"
puts $figures "corner\t$::env(FLAT_CORNER)"
puts $figures "banks\t[llength $banks]"
foreach chosen [array names ::clock_arrival::chosen] {
  lassign [split $chosen ,] clock pin
  puts $figures "reference_$clock\t$pin"
}
puts $figures "setup_wns\t[worst_slack -max]"
puts $figures "setup_tns\t[total_negative_slack -max]"
puts $figures "hold_wns\t[worst_slack -min]"
puts $figures "hold_tns\t[total_negative_slack -min]"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $out/setup.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $out/hold.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $out/hold.rpt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $out/check_setup.rpt

# Clock sinks of clk: flops, SRAM clock pins and the loads of each bank's clock pin
set sinks [open $out/clock_sinks.tsv w]
puts $sinks "kind\tpin\tearly\tlate"
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  puts $sinks "flop\t[get_full_name $pin]\t[get_property $pin arrival_min_rise]\t[get_property $pin arrival_max_rise]"
}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*" *] -filter "name == clk"] {
  foreach clock [get_property $pin clocks] {
    if {[get_name $clock] eq "clk"} {
      puts $sinks "sram\t[get_full_name $pin]\t[get_property $pin arrival_min_rise]\t[get_property $pin arrival_max_rise]"
    }
  }
}
foreach bank $banks {
  set net [get_nets $bank/clk]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    puts $sinks "bank_pin\t[get_full_name $pin]\t[get_property $pin arrival_min_rise]\t[get_property $pin arrival_max_rise]"
  }
}
close $sinks

# Registers at the top's west and east ports
set registers [open $out/port_registers.tsv w]
foreach pin [get_fanout -from [get_ports -filter "direction == input" {w_* e_*}] -flat -endpoints_only] {
  puts $registers [get_full_name $pin]
}
foreach pin [get_fanin -to [get_ports -filter "direction == output" {w_* e_*}] -flat -startpoints_only] {
  puts $registers [get_full_name $pin]
}
close $registers

# Bank ports
# Each port is timed at the leaf pins of its net inside the bank: the loads of an
# input, the driver of an output. Every start behind such a pin reaches every end
# after it, so the two lists give the register pairs across the boundary.
proc worst {pins property pick} {
  set values {}
  foreach pin $pins {
    foreach edge {rise fall} {
      set value [get_property $pin ${property}_$edge]
      if {![string match *INF* $value]} {
        lappend values $value
      }
    }
  }
  if {![llength $values]} {
    return none
  }
  return [tcl::mathfunc::$pick {*}$values]
}

proc required {pins} {
  set values {}
  foreach pin $pins {
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_max_$edge]
      set slack [get_property $pin slack_max_$edge]
      if {![string match *INF* $arrival] && ![string match *INF* $slack]} {
        lappend values [expr {$arrival + $slack}]
      }
    }
  }
  if {![llength $values]} {
    return none
  }
  return [tcl::mathfunc::min {*}$values]
}

set ports [open $out/bank_ports.tsv w]
puts $ports "bank\tport\tdirection\tarrival\trequired\tsetup_slack\thold_slack\tstarts\tends"
set worst_pins {}
foreach bank $banks {
  foreach pin [get_pins -of_objects [get_cells $bank]] {
    set port [get_property $pin lib_pin_name]
    if {$port eq "clk"} continue
    set direction [get_property $pin direction]
    set net [get_nets $bank/$port]
    set leaves [get_pins -of_objects $net -filter "direction == [expr {$direction eq "input" ? "input" : "output"}]"]
    if {![llength $leaves]} {
      puts $ports "$bank\t$port\t$direction\tnone\tnone\tnone\tnone\t\t"
      continue
    }
    set starts {}
    foreach start [get_fanin -to $leaves -flat -startpoints_only] {
      lappend starts [get_full_name $start]
    }
    set ends {}
    foreach end [get_fanout -from $leaves -flat -endpoints_only] {
      lappend ends [get_full_name $end]
    }
    set setup [worst $leaves slack_max min]
    set hold [worst $leaves slack_min min]
    puts $ports "$bank\t$port\t$direction\t[worst $leaves arrival_max max]\t[required $leaves]\t$setup\t$hold\t[join $starts " "]\t[join $ends " "]"
    lappend worst_pins [list $setup $hold [lindex $leaves 0]]
  }
}
close $ports

# Worst paths across a bank boundary
foreach {side name index} {max setup 0 min hold 1} {
  set through {}
  foreach entry [lrange [lsort -real -index $index [lsearch -all -inline -not -index $index $worst_pins none]] 0 19] {
    lappend through [lindex $entry 2]
  }
  report_checks -through $through -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format end > $out/boundary_$name.rpt
  report_checks -through $through -path_delay $side -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $out/boundary_$name.rpt
}

puts $figures "complete\t[expr {[clock seconds] - $started}]"
close $figures
puts "flat_session: done in [expr {[clock seconds] - $started}] s"
