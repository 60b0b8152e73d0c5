# SRAM clocks, then timing repair on the built tree

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] .. common clock_tree.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set taps [clock_tree::taps [$block findNet [lindex $::sram_clock_pins 0 1]]]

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

# Taps
# The free branch of the tree serves only the few ungated flops, so it seldom
# passes a channel's mouth, and the wire to a tap adds as much as the buffer.
clock_tree::choose_taps $buffers $taps clk

# Port budgets and repair on the built tree
clock_tree::repair
