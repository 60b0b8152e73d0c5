# Clock, slack and cell figures of the loaded level, in ps and um2
#
# Written to REPORTS_DIR/<stage>_figures.rpt, where the stage comes from
# ::report_stage.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lines {}

# Clock latency and skew
# Every register clock pin counts. The flops' mean leaves the macros out, as
# the port budgets do, and each macro master gets a line of its own.
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} { lappend macro_masters [[$inst getMaster] getName] }
}
dict for {clock latencies} [::clock_arrival::latencies] {
  set corners [dict keys [lindex [dict values $latencies] 0]]
  foreach corner $corners {
    set flops {}
    set macros {}
    set all {}
    dict for {pin corners} $latencies {
      if {![dict exists $corners $corner]} continue
      set time [sta::time_sta_ui [dict get $corners $corner]]
      lappend all $time
      set master [[[$pin instance] cell] name]
      if {$master in $macro_masters} {
        dict lappend macros $master $time
      } else {
        lappend flops $time
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    set line [format "clock %s %-5s flops %d mean %.1f min %.1f max %.1f" $clock $corner \
      [llength $flops] $mean [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops]]
    dict for {master times} $macros {
      append line [format ", %s %d min %.1f max %.1f" $master [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    append line [format ", skew %.1f" [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
    lappend lines $line
  }
}

# Slack
# The slow corner sets setup and the fast one hold.
lappend lines [format "setup worst %.1f total %.1f" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
lappend lines [format "hold worst %.1f total %.1f" \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# Cell area, hold buffers and SLVT
# Taps, fill and decap are left out of the cells.
set cell_count 0
set cell_area 0.0
set hold_count 0
set hold_area 0.0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
  if {[string match *_SL [$master getName]]} { incr slvt_count }
}
lappend lines [format "cells %d area %.1f" $cell_count $cell_area]
lappend lines [format "hold buffers %d area %.1f share %.1f%%" $hold_count $hold_area [expr {100 * $hold_area / $cell_area}]]
lappend lines [format "SLVT cells %d share %.1f%%" $slvt_count [expr {100.0 * $slvt_count / $cell_count}]]

set report [open $::env(REPORTS_DIR)/${::report_stage}_figures.rpt w]
foreach line $lines {
  puts $report $line
  puts $line
}
close $report
