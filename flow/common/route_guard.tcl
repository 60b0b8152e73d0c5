# After detailed routing: the nets of any violation that the router left are routed again
# once, and the flow stops if violations remain.
#
# In run clean-4 the top's router held one short (a repeater net on M6 at a bank's edge, onto
# the bank's VDD pin) from its first pass through its last iteration, wrote it to the report,
# and the flow went on to sign-off, which failed it. The signal nets named in the report lose
# their wires and the router runs again with the stage's own arguments; the supply nets keep
# theirs. A violation left after that stops the flow here, with the report kept.

set violations [detailed_route_num_drvs]
if {$violations > 0} {
  set report $::env(REPORTS_DIR)/5_route_drc.rpt
  file copy -force $report $::env(REPORTS_DIR)/5_route_drc_first.rpt
  set block [ord::get_db_block]
  set names {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  close $file
  set rerouted 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 114 "the router's report names net $name, which the design does not have"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  if {!$rerouted} {
    utl::error FLW 115 "the router left $violations violations on no signal net; see 5_route_drc_first.rpt"
  }
  utl::info FLW 116 "the router left $violations violations; routing $rerouted signal nets again: [join $names { }]"
  detailed_route {*}$::all_args
  set violations [detailed_route_num_drvs]
  if {$violations > 0} {
    utl::error FLW 117 "the router left $violations violations after routing their nets again;\
      see 5_route_drc.rpt and 5_route_drc_first.rpt"
  }
  utl::info FLW 118 "no violation left after routing the nets again"
}
