# Clock, slack and cell figures of the loaded bank, in ps and um2
#
# Written to REPORTS_DIR/<stage>_figures.rpt, where the stage comes from
# ::report_stage.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lines {}

# Clock latency and skew
# Every register clock pin counts, SRAMs included. The mean is the flops'
# alone, as in the port budgets.
set sram_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} { lappend sram_masters [[$inst getMaster] getName] }
}
set latencies [dict get [::clock_arrival::latencies] clk]
set corners [dict keys [lindex [dict values $latencies] 0]]
foreach corner $corners {
  set flops {}
  set srams {}
  dict for {pin corners} $latencies {
    if {![dict exists $corners $corner]} continue
    set time [sta::time_sta_ui [dict get $corners $corner]]
    if {[[[$pin instance] cell] name] in $sram_masters} {
      lappend srams $time
    } else {
      lappend flops $time
    }
  }
  set all [concat $flops $srams]
  set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
  lappend lines [format "clock %-5s flops %d mean %.1f min %.1f max %.1f, SRAMs %d min %.1f max %.1f, skew %.1f" \
    $corner [llength $flops] $mean [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops] \
    [llength $srams] [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams] \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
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
