# SRAM clocks, then timing repair on the built tree

source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock arrival at a pin in ps at one corner, midway between early and late
proc arrival {pin_name corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $times clk $corner]} {
    utl::error FLW 60 "no clock arrival at $pin_name"
  }
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

# Register tree
# Every net that the clock port reaches through buffers alone. The gated
# branches start at clock gates and are left out, since the SRAMs run on the
# free clock.
set root [$block findNet [lindex $::sram_clock_pins 0 1]]
set tree_nets [list $root]
set queue [list $root]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend tree_nets [$output getNet]
        lappend queue [$output getNet]
      }
    }
  }
}

# Candidate taps: each buffered tree net with its driver pin and the positions
# of its pins
set taps {}
foreach net [lrange $tree_nets 1 end] {
  set driver ""
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} { lappend points [list $x $y] }
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  lappend taps [list $net $driver $points]
}

proc tap_distance {tap x y} {
  set nearest inf
  foreach point [lindex $tap 2] {
    lassign $point px py
    set nearest [expr {min($nearest, abs($px - $x) + abs($py - $y))}]
  }
  return $nearest
}

# SRAM clock buffers
# Each SRAM gets a buffer of its own at its pin channel's mouth, at the top of
# the logic strip, 85 um below its clock pin. The pin loads 25 fF, so the wire
# up the channel runs three times as wide on M5 and M6, to keep the pin's slew
# near that of the flops.
set groups {}
foreach entry $::sram_clock_pins {
  set inst [$block findInst [lindex $entry 0]]
  lassign [center [[$inst findITerm clk] getBBox]] x y
  lappend groups [list $x [list $inst]]
}
create_ndr -name sram_clock -width {M5:M6 *3} -spacing {M5:M6 *2}

set row_bottom [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin])}]
  }
}
set strip_top 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $row_bottom} { set strip_top [expr {max($strip_top, [$box yMax])}] }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set mouth_y [expr {$strip_top - 2 * $row_height}]

set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set buffers {}
set index 0
foreach group $groups {
  lassign $group x members
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] $mouth_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach inst $members { [$inst findITerm clk] connect $net }
  assign_ndr -ndr sram_clock -net [$net getName]
  lappend buffers [list $buffer $members $x $mouth_y]
  incr index
}

proc connect_tap {buffer net} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} { $input disconnect }
  $input connect $net
}

proc group_arrival {members corner} {
  set total 0
  foreach inst $members { set total [expr {$total + [arrival [$inst getName]/clk $corner]}] }
  return [expr {$total / [llength $members]}]
}

# Taps
# The free branch of the tree serves only the few ungated flops, so it seldom
# passes a channel's mouth, and the wire to a tap adds as much as the buffer.
# Wire delay hardly changes between the corners, so the SRAMs cannot match the
# flops at both. Each buffer tries the six nearest tree nets that arrive at
# least 20 ps ahead of the flops' mean at the slow corner, and keeps the one
# whose larger miss of that mean, at the slow or the fast corner, is least. All
# buffers try their next candidate together, to save timing updates.
foreach corner {slow fast} {
  set target($corner) [mean_clock_arrival clk $corner]
}
foreach entry $buffers {
  lassign $entry buffer members x y
  set candidates {}
  foreach tap $taps {
    if {[arrival [lindex $tap 1] slow] > $target(slow) - 20} continue
    lappend candidates [list [tap_distance $tap $x $y] [lindex $tap 0]]
  }
  if {![llength $candidates]} {
    utl::error FLW 61 "no clock tree net arrives early enough for [$buffer getName]"
  }
  set choices($buffer) [lrange [lsort -real -index 0 $candidates] 0 5]
  set tried($buffer) {}
}
for {set round 0} {$round < 6} {incr round} {
  foreach entry $buffers {
    set buffer [lindex $entry 0]
    set candidate [lindex $choices($buffer) [expr {min($round, [llength $choices($buffer)] - 1)}]]
    connect_tap $buffer [lindex $candidate 1]
  }
  estimate_parasitics -placement
  foreach entry $buffers {
    lassign $entry buffer members
    set miss 0
    foreach corner {slow fast} {
      set miss [expr {max($miss, abs([group_arrival $members $corner] - $target($corner)))}]
    }
    lappend tried($buffer) [list $miss [[$buffer findITerm A] getNet]]
  }
}
foreach entry $buffers {
  set buffer [lindex $entry 0]
  connect_tap $buffer [lindex [lsort -real -index 0 $tried($buffer)] 0 1]
}
detailed_placement
estimate_parasitics -placement

foreach entry $buffers {
  lassign $entry buffer members
  utl::info FLW 62 "[$buffer getName] on [[[$buffer findITerm A] getNet] getName]: SRAM clock at\
    [format %.1f [group_arrival $members slow]] and [format %.1f [group_arrival $members fast]] ps,\
    flop mean [format %.1f $target(slow)] and [format %.1f $target(fast)] ps"
}

# Port budgets on the built tree
set ::clock_tree_built 1
source $::env(BANK_SDC)
estimate_parasitics -placement

# Slew and load repair for the clock gates' enables, then setup and hold
# repair at both corners
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set ::report_stage 4_cts
source [file join [file dirname [info script]] stage_report.tcl]
