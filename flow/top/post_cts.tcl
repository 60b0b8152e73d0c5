# Bank clock trunk, SRAM clocks, then timing repair on the built tree

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] .. common clock_tree.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc center {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
    [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}

# Bank budget
# A bank's flops sit at its clk pin's arrival plus its internal insertion, which
# its Liberty view gives as a shortest and a longest clock tree path. We take
# their middle, in ps.
proc bank_budget {corner} {
  set file [open $::env(BANK_VIEWS)/llc_bank_$corner.lib]
  set text [read $file]
  close $file
  foreach type {min max} {
    set pattern "timing_type : ${type}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)"
    if {![regexp $pattern $text -> value($type)]} {
      utl::error FLW 70 "no $type clock tree path in the $corner view of llc_bank"
    }
  }
  return [expr {($value(min) + $value(max)) / 2}]
}
foreach corner {slow fast} {
  set ::budget($corner) [bank_budget $corner]
}

# Bank trunk
# The banks of one column share a chain of BUFx12f from the clk port, up the
# channel between the middle columns and along the middle channel to a fork
# between their two clk pins. A buffer every 60 um keeps the slew near the
# tree's.
set port_net [[$block findBTerm clk] getNet]
lassign [center [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]] port_x port_y
set columns {}
foreach entry $::bank_clock_pins {
  set inst [$block findInst [lindex $entry 0]]
  lassign [center [[$inst findITerm clk] getBBox]] x y
  dict lappend columns [format %.0f $x] [list $inst $x $y]
}
set forks {}
dict for {key banks} $columns {
  set x [lindex $banks 0 1]
  set fork_y [expr {([lindex $banks 0 2] + [lindex $banks end 2]) / 2}]
  set length [expr {abs($fork_y - $port_y) + abs($x - $port_x)}]
  set count [expr {int(ceil($length / 60.0))}]
  set points {}
  for {set step 1} {$step <= $count} {incr step} {
    set reach [expr {$length * $step / $count}]
    if {$reach <= $fork_y - $port_y} {
      lappend points [list $port_x [expr {$port_y + $reach}]]
    } else {
      set across [expr {$reach - ($fork_y - $port_y)}]
      lappend points [list [expr {$x > $port_x ? $port_x + $across : $port_x - $across}] $fork_y]
    }
  }
  set net [clock_tree::chain $port_net $points BUFx12f_ASAP7_75t_L bank_clock_$key]
  foreach bank $banks {
    [[lindex $bank 0] findITerm clk] connect $net
  }
  dict set forks $key [list $net [lmap bank $banks {lindex $bank 0}] $x $fork_y]
}
detailed_placement
estimate_parasitics -placement

proc column_arrival {banks corner} {
  set total 0
  foreach inst $banks {
    set total [expr {$total + [clock_tree::arrival [$inst getName]/clk clk $corner]}]
  }
  return [expr {$total / [llength $banks] + $::budget($corner)}]
}

# Balance across the levels
# The top's flops and each column's bank flops should meet at the later of the
# two at the slow corner. A column that is early gets BUFx4 at its fork, and the
# register tree, if early, gets BUFx4 between the clk port and its root.
set target [mean_clock_arrival clk slow]
dict for {key fork} $forks {
  set target [expr {max($target, [column_arrival [lindex $fork 1] slow])}]
}
utl::info FLW 71 [format "bank budget %.1f ps at SS, %.1f ps at FF; target %.1f ps at SS" \
  $::budget(slow) $::budget(fast) $target]

set register_root $port_net
for {set round 0} {$round < 12} {incr round} {
  set added 0
  dict for {key fork} $forks {
    lassign $fork net banks x y
    if {[column_arrival $banks slow] > $target - 8} continue
    foreach inst $banks { [$inst findITerm clk] disconnect }
    set net [clock_tree::chain $net [list [list $x $y]] BUFx4_ASAP7_75t_L bank_clock_pad_$key]
    foreach inst $banks { [$inst findITerm clk] connect $net }
    dict set forks $key [list $net $banks $x $y]
    incr added
  }
  if {[mean_clock_arrival clk slow] < $target - 8} {
    set loads {}
    foreach iterm [$register_root getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} continue
      if {[string match bank_clock_* [[$iterm getInst] getName]]} continue
      lappend loads $iterm
    }
    foreach iterm $loads { $iterm disconnect }
    set register_root [clock_tree::chain $register_root [list [list $port_x [expr {$port_y + 2}]]] \
      BUFx4_ASAP7_75t_L register_clock_pad]
    foreach iterm $loads { $iterm connect $register_root }
    incr added
  }
  if {!$added} break
  detailed_placement
  estimate_parasitics -placement
}
foreach corner {slow fast} {
  set line [format "top flops %.1f ps" [mean_clock_arrival clk $corner]]
  dict for {key fork} $forks {
    append line [format ", column at x %s: pins %.1f, flops %.1f" $key \
      [expr {[column_arrival [lindex $fork 1] $corner] - $::budget($corner)}] \
      [column_arrival [lindex $fork 1] $corner]]
  }
  utl::info FLW 72 "$corner: $line"
}

# SRAM clock buffers
# The four SRAMs stand in the west strip with their pin edge facing east. Each
# gets a buffer of its own 4 um east of its clock pin.
# The bank trunk is no tap for them.
set taps {}
foreach tap [clock_tree::taps $register_root] {
  if {![string match bank_clock_* [[lindex $tap 0] getName]]} { lappend taps $tap }
}
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set offset [expr {4 * $dbu}]
set buffers {}
set index 0
foreach entry $::sram_clock_pins {
  set inst [$block findInst [lindex $entry 0]]
  set box [[$inst findITerm clk] getBBox]
  set x [expr {[$box xMax] + $offset}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  lappend buffers [list $buffer [list $inst] $x $y]
  incr index
}
clock_tree::choose_taps $buffers $taps clk

# Port budgets and repair on the built tree
clock_tree::repair
