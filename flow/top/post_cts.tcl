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

# Pads for one branch
# A BUFx4 pad adds about 24 ps at SS and 14.6 ps at FF (five pads gave 118 and 73
# ps on a middle column in run top-route-3's first try). The banks' flops slow down
# more from FF to SS (1.44 times) than the top's trunk and trees (1.34 times), so
# branches balanced at SS alone left the top's flops 20 ps late at FF (run
# top-route-2). Each branch gets the number of pads whose larger miss of the
# targets, at SS or at FF, is least.
set ::pad_delay(slow) 24.0
set ::pad_delay(fast) 14.6
#
# A branch may not end more than 2 ps after the target at SS, since the target is the
# latest branch and the die's insertion limit is judged there. A tap with a negative lead
# (below) has its target moved later by the lead, and may end that much after the latest branch. In run top-route-5 the middle
# columns took four pads and ended 10 ps after it, which put their banks' latest flops
# over the limit.
proc pads_for {arrivals targets} {
  set best 0
  set best_miss inf
  for {set count 0} {$count <= 12} {incr count} {
    set miss 0
    foreach corner {slow fast} {
      set error [expr {[dict get $arrivals $corner] + $count * $::pad_delay($corner) - [dict get $targets $corner]}]
      set miss [expr {max($miss, abs($error))}]
    }
    set late [expr {[dict get $arrivals slow] + $count * $::pad_delay(slow) - [dict get $targets slow]}]
    if {$count > 0 && $late > 2} break
    if {$miss < $best_miss - 2} {
      set best $count
      set best_miss $miss
    }
  }
  return $best
}

proc branch_arrivals {kind net clock} {
  set arrivals {}
  foreach corner {slow fast} {
    if {$kind eq "column"} {
      dict set arrivals $corner [column_arrival $net $corner]
    } else {
      dict set arrivals $corner [tap_arrival $net $clock $corner]
    }
  }
  return $arrivals
}

# Leads of the east merge's taps
# Its registers drive the east port and hold the return data of banks 0 and 1, so they count
# in the port-register window (30 ps from the mean in the plan, 45.45 ps in sign-off). A lead
# makes a tap aim that many ps ahead of the common target, and a negative one after it.
# Gated taps (the data registers): from commit 083d535 they aimed 20 ps ahead at SS and 12 ps
# at FF, set from run top-route-5, where they ended late. In run clean-1 they ended up to 47.6
# ps before the mean at SS and failed sign-off's port skew; without the lead, in run clean-2,
# they lay 11.6 to 22.9 ps before it (clock table). Hold on the return data at FF is left to
# the flow's repair, which sees it through the early derate on the banks' clock-to-output arcs
# (llc_slice.sdc).
# Free tap (clk_tap_east_flops: e_rd_valid, e_rd_err, e_rd_tag): in run clean-2 this step's
# estimate put it at 503.4 ps at SS, 3 ps before the top flops' mean, but after routing
# e_rd_valid, e_rd_err and e_rd_tag[2] and [4] were clocked 47.7 ps before the port-register
# mean at SS (sign-off's port skew, limit 45.45 ps) and up to 32.1 ps before it at FF. The
# estimate of this tap is about 45 ps late at SS and 26 ps at FF; the cause was not isolated.
# The tap that clocks e_rd_valid aims one pad after the target. On run clean-2's placement that
# gave it a fourth pad, which moved the estimate 20.8 ps at SS and 13.3 ps at FF, so by those
# figures it should end about 27 ps before the mean at SS and 19 ps at FF. Design review, ninth
# and tenth rounds.
set ::east_lead {slow 0.0 fast 0.0}
set ::east_free_lead {slow -24.0 fast -14.6}
# Each led tap by net name; a padded tap's new net takes its lead.
set ::tap_leads {}
dict for {clock taps} $::register_taps {
  foreach net $taps {
    set name [$net getName]
    if {[string match *_tap_east_gates* $name]} {
      dict set ::tap_leads $name $::east_lead
    } elseif {[string match clk_tap_east_flops* $name] &&
              [lsearch -glob [clock_tree::flops_below $net] {u_east_merge.e_rd_valid*}] >= 0} {
      dict set ::tap_leads $name $::east_free_lead
    }
  }
}
utl::info FLW 89 "taps with a lead: [dict keys $::tap_leads]"
proc tap_target {net target} {
  set name [$net getName]
  if {![dict exists $::tap_leads $name]} {
    return $target
  }
  set lead [dict get $::tap_leads $name]
  set led {}
  foreach corner {slow fast} {
    dict set led $corner [expr {[dict get $target $corner] - [dict get $lead $corner]}]
  }
  return $led
}

# Balance across the levels
# For each clock, the top's flops under each tap, and on clk each column's bank
# flops, should meet at the latest of them at each corner. A branch that is early
# gets BUFx4 pads at its head.
dict for {clock taps} $::register_taps {
  set target($clock) {slow 0 fast 0}
  foreach net $taps {
    set arrivals [branch_arrivals tap $net $clock]
    utl::info FLW 73 [format "flops below [$net getName] at %.1f ps at SS, %.1f ps at FF" \
      [dict get $arrivals slow] [dict get $arrivals fast]]
    foreach corner {slow fast} {
      dict set target($clock) $corner [expr {max([dict get $target($clock) $corner], [dict get $arrivals $corner])}]
    }
  }
}
dict for {key fork} $::bank_forks {
  set arrivals [branch_arrivals column [lindex $fork 1] clk]
  utl::info FLW 74 [format "column at x %s: bank flops at %.1f ps at SS, %.1f ps at FF" $key \
    [dict get $arrivals slow] [dict get $arrivals fast]]
  foreach corner {slow fast} {
    dict set target(clk) $corner [expr {max([dict get $target(clk) $corner], [dict get $arrivals $corner])}]
  }
}
utl::info FLW 71 [format "bank budget %.1f ps at SS, %.1f ps at FF; target %.1f ps at SS, %.1f ps at FF" \
  $::budget(slow) $::budget(fast) [dict get $target(clk) slow] [dict get $target(clk) fast]]

for {set round 0} {$round < 8} {incr round} {
  set added 0
  dict for {key fork} $::bank_forks {
    lassign $fork net banks x y
    set count [pads_for [branch_arrivals column $banks clk] $target(clk)]
    if {!$count} continue
    set net [pad $net $x $y $count bank_clock_pad_$key]
    dict set ::bank_forks $key [list $net $banks $x $y]
    incr added
  }
  dict for {clock taps} $::register_taps {
    set padded {}
    foreach net $taps {
      set count [pads_for [branch_arrivals tap $net $clock] [tap_target $net $target($clock)]]
      if {$count} {
        lassign [clock_tree::center [[[$net getFirstOutput] getInst] getBBox]] x y
        set lead {}
        if {[dict exists $::tap_leads [$net getName]]} {
          set lead [dict get $::tap_leads [$net getName]]
        }
        set net [pad $net $x $y $count ${clock}_pad]
        if {$lead ne {}} { dict set ::tap_leads [$net getName] $lead }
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
# Each register tap after its pads, so that a run's log shows where every tap ended
dict for {clock taps} $::register_taps {
  foreach net $taps {
    set arrivals [branch_arrivals tap $net $clock]
    utl::info FLW 79 [format "flops below [$net getName] at %.1f ps at SS, %.1f ps at FF after pads" \
      [dict get $arrivals slow] [dict get $arrivals fast]]
  }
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

# SRAM clock gates
# The four SRAMs stand in the west strip with their pin edge facing east. Each
# SRAM's clock gate stands 4 um east of its clock pin and drives it without a
# buffer, at about 58 ps of slew at SS. The bank trunk is no tap for them.
set taps {}
foreach root [dict get $::register_taps clk] {
  lappend taps {*}[clock_tree::taps $root]
}
set offset [expr {4 * $dbu}]
set gates {}
foreach entry $::sram_clock_pins {
  lassign $entry sram_name net_name
  set inst [$block findInst $sram_name]
  set net [$block findNet $net_name]
  set gate [[$net getFirstOutput] getInst]
  set box [[$inst findITerm clk] getBBox]
  set x [expr {[$box xMax] + $offset}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  $gate setLocation $x $y
  [$inst findITerm clk] connect $net
  lappend gates [list $gate [list $inst] $x $y]
}
clock_tree::choose_taps $gates $taps clk

# Hold cells
# Every input of the top has a minimum delay of 0 from the mean clock arrival,
# and with 5% derates on 370 ps of insertion at FF the 512 write data inputs
# need about 75 ps each. With BUFx2 alone the repair took 5,700 cells (11.6% of
# the cell area). The platform bars the HB delay cells, which give about three
# times the delay for their area, so we free them for the repair.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Drivers of the banks' quarter-cycle inputs
# Each bank was signed off with a quarter of the cycle (227.2 ps at SS) for the top's side of
# its command and return valid inputs. The top's own timing reads each bank through its
# view, so a slow top side that the bank's early capture makes up for still meets setup
# there, and repair leaves it. In run clean-4 an INVx1 drove bank 7's cmd_in_valid over
# about 45 um (9.3 fF, 92 ps and 131 ps of slew at SS), and the top's side took 243.0 ps.
# The inverter or buffer that drives such a pin takes its x4 size in the same threshold
# voltage.
proc strengthen_bank_inputs {ports} {
  set block [ord::get_db_block]
  set swapped 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "llc_bank"} continue
    foreach port $ports {
      set net [[$inst findITerm $port] getNet]
      if {$net eq "NULL"} {
        utl::error FLW 101 "[$inst getName]/$port is not connected"
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set master [[$driver getInst] getMaster]
      if {![regexp {^(INV|BUF)x(\d+)[a-z]*_ASAP7_75t_(\w+)$} [$master getName] -> kind size vt] || $size >= 4} continue
      set stronger [[ord::get_db] findMaster [expr {$kind eq "INV" ? "INVx4" : "BUFx4f"}]_ASAP7_75t_$vt]
      if {$stronger eq "NULL"} {
        utl::error FLW 102 "no x4 size of [$master getName]"
      }
      [$driver getInst] swapMaster $stronger
      utl::info FLW 103 "[[$driver getInst] getName] driving [$inst getName]/$port is now [$stronger getName]"
      incr swapped
    }
  }
  return $swapped
}
utl::info FLW 104 "[strengthen_bank_inputs {cmd_in_valid ret_in_valid}] drivers of the banks' valid inputs upsized"

# Port budgets and repair on the built tree
clock_tree::repair
