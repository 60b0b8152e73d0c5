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

# Early gate copies
# The builder left the return chain's gate copies beside the root up to 28 ps
# ahead of the flops' mean at SS. Their flops drive the east port, whose budget
# counts from that mean, and sign-off put them 36.8 ps ahead after routing in
# run clean-3. A BUFx4 pad adds about 24 ps at SS and 14 ps at FF.
clock_tree::pad_early_gates clk 15 BUFx4_ASAP7_75t_L

set taps [clock_tree::taps [$block findNet [lindex $::way_gates 0 2]]]

# SRAM clock gates
# Each SRAM gets a copy of its way's clock gate at its pin channel's mouth, at
# the top of the logic strip, 85 um below its clock pin, where release 1.0 had
# a buffer. A single gate for the way's five SRAMs, in the middle of their
# buffers, spread them over 68 ps at both corners in a trial, since the clock
# pins of the stacked check SRAMs lie much nearer the strip than the others.
# A copy of its own lets each SRAM take its own tap, as the buffers did. The
# pin loads 25 fF, so the wire up the channel runs three times as wide on M5 and
# M6, to keep the pin's slew near that of the flops.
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

# An ICGx1 is far too weak for the pin and its wide wire, so every copy is the
# x8, close to the x12 buffer that it replaces.
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set gates {}
set copies 0
foreach entry $::way_gates {
  lassign $entry gate_name gated_net_name
  set gate [$block findInst $gate_name]
  $gate swapMaster $gate_master
  set index 0
  foreach pin $::sram_clock_pins {
    lassign $pin sram_name sram_net_name
    if {$sram_net_name ne $gated_net_name} continue
    set sram [$block findInst $sram_name]
    if {$index == 0} {
      set copy $gate
      set net [$block findNet $gated_net_name]
    } else {
      set copy [odb::dbInst_create $block $gate_master sram_clock_gate_$copies]
      foreach pin_name {ENA SE} {
        [$copy findITerm $pin_name] connect [[$gate findITerm $pin_name] getNet]
      }
      set net [odb::dbNet_create $block sram_clock_$copies]
      incr copies
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
    }
    [$sram findITerm clk] connect $net
    assign_ndr -ndr sram_clock -net [$net getName]
    lassign [center [[$sram findITerm clk] getBBox]] x y
    $copy setLocation [expr {$x - [$gate_master getWidth] / 2}] $mouth_y
    $copy setPlacementStatus PLACED
    lappend gates [list $copy [list $sram] $x $mouth_y]
    incr index
  }
}

# Taps
# The free branch of the tree serves only the few ungated flops, so it seldom
# passes a channel's mouth, and the wire to a tap adds as much as the gate.
# The gate is slower than the buffer was, so the nearest early nets are ranked
# by the arrival that they would give.
set clock_tree::tap_buffer BUFx4_ASAP7_75t_L
clock_tree::choose_taps $gates $taps clk 1

# Port budgets and repair on the built tree
clock_tree::repair
