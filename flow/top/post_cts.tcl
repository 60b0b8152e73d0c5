# Balance across the levels, SRAM clocks, then timing repair on the built tree

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] .. common clock_tree.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Bank budget
# A bank's flops sit at its clk pin's arrival plus its mean flop insertion, which
# the bank's view session measures on its extracted parasitics at each corner.
proc bank_budget {corner} {
  set path $::env(BANK_VIEWS)/llc_bank_clock_$corner.txt
  if {![file exists $path]} {
    utl::error FLW 70 "no clock budget of llc_bank at the $corner corner ($path)"
  }
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {mean_flop_insertion_ps ([0-9.]+)} $text -> value]} {
    utl::error FLW 78 "no mean flop insertion in $path"
  }
  return $value
}
foreach corner {slow fast} {
  set ::budget($corner) [bank_budget $corner]
}

proc column_arrival {banks corner} {
  set total 0
  foreach inst $banks {
    set total [expr {$total + [clock_tree::arrival [$inst getName]/clk clk $corner]}]
  }
  return [expr {$total / [llength $banks] + $::budget($corner)}]
}

# Move the loads of NET behind COUNT more buffers at X Y, and return the new net
proc pad {net x y count prefix} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} { lappend loads $iterm }
  }
  foreach iterm $loads { $iterm disconnect }
  set points [lrepeat $count [list $x $y]]
  set padded [clock_tree::chain $net $points BUFx4_ASAP7_75t_SL $prefix]
  foreach iterm $loads { $iterm connect $padded }
  return $padded
}

# Mean clock arrival of the flops below one register tap, from a sample of 64
proc tap_arrival {net clock corner} {
  set pins [clock_tree::flops_below $net]
  set step [expr {max(1, [llength $pins] / 64)}]
  set total 0
  set count 0
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    set total [expr {$total + [clock_tree::arrival [lindex $pins $index] $clock $corner]}]
    incr count
  }
  return [expr {$total / $count}]
}

# A pad buffer adds about 20 ps at SS. Pads of LVT cells slow down twice as
# much from FF to SS as the trunk's SLVT buffers and wires, and balanced at SS
# they left the west strip's flops 40 ps late at FF.
proc pads_for {arrival target} {
  return [expr {max(1, int(($target - $arrival) / 20.0))}]
}

# Balance across the levels
# For each clock, the top's flops under each tap, and on clk each column's bank
# flops, should meet at the latest of them at the slow corner. A tap or a column
# that is early by more than 15 ps gets BUFx4 at its head, one for each 20 ps
# that it is early.
dict for {clock taps} $::register_taps {
  set target($clock) 0
  foreach net $taps {
    set arrival [tap_arrival $net $clock slow]
    utl::info FLW 73 [format "flops below [$net getName] at %.1f ps at SS" $arrival]
    set target($clock) [expr {max($target($clock), $arrival)}]
  }
}
dict for {key fork} $::bank_forks {
  set arrival [column_arrival [lindex $fork 1] slow]
  utl::info FLW 74 [format "column at x %s: bank flops at %.1f ps at SS" $key $arrival]
  set target(clk) [expr {max($target(clk), $arrival)}]
}
utl::info FLW 71 [format "bank budget %.1f ps at SS, %.1f ps at FF; target %.1f ps at SS" \
  $::budget(slow) $::budget(fast) $target(clk)]

for {set round 0} {$round < 8} {incr round} {
  set added 0
  dict for {key fork} $::bank_forks {
    lassign $fork net banks x y
    set arrival [column_arrival $banks slow]
    if {$arrival > $target(clk) - 15} continue
    set net [pad $net $x $y [pads_for $arrival $target(clk)] bank_clock_pad_$key]
    dict set ::bank_forks $key [list $net $banks $x $y]
    incr added
  }
  dict for {clock taps} $::register_taps {
    set padded {}
    foreach net $taps {
      set arrival [tap_arrival $net $clock slow]
      if {$arrival < $target($clock) - 15} {
        lassign [clock_tree::center [[[$net getFirstOutput] getInst] getBBox]] x y
        set net [pad $net $x $y [pads_for $arrival $target($clock)] ${clock}_pad]
        incr added
      }
      lappend padded $net
    }
    dict set ::register_taps $clock $padded
  }
  if {!$added} break
  detailed_placement
  estimate_parasitics -placement
}
foreach corner {slow fast} {
  set line [format "top flops %.1f ps, ring %.1f ps" [mean_clock_arrival clk $corner] \
    [mean_clock_arrival ring_clk $corner]]
  dict for {key fork} $::bank_forks {
    append line [format ", column at x %s: pins %.1f, flops %.1f" $key \
      [expr {[column_arrival [lindex $fork 1] $corner] - $::budget($corner)}] \
      [column_arrival [lindex $fork 1] $corner]]
  }
  utl::info FLW 72 "$corner: $line"
}
if {[info exists ::env(TRUNK_DEBUG)]} {
  write_db $::env(TRUNK_DEBUG)
}

# SRAM clock buffers
# The four SRAMs stand in the west strip with their pin edge facing east. Each
# gets a buffer of its own 4 um east of its clock pin.
# The bank trunk is no tap for them.
set taps {}
foreach root [dict get $::register_taps clk] {
  lappend taps {*}[clock_tree::taps $root]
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

# Hold cells
# Every input of the top has a minimum delay of 0 from the mean clock arrival,
# and with 5% derates on 370 ps of insertion at FF the 512 write data inputs
# need about 75 ps each. With BUFx2 alone the repair took 5,700 cells (11.6% of
# the cell area). The platform bars the HB delay cells, which give about three
# times the delay for their area, so we free them for the repair.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Port budgets and repair on the built tree
clock_tree::repair
