# Clock tree procedures shared by the bank and the top
#
# Before the tree: SRAM clock pins leave the clock net and each clock gate is
# split into copies next to its flops. After it: each SRAM gets a buffer of its
# own, tapped from the register tree where its arrival meets the flops' mean.

namespace eval clock_tree {
  variable directory [file dirname [file normalize [info script]]]
}

# Centre of a box in um
proc clock_tree::center {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
    [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}

# Macro clock pins off the clock net
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the flops. Returns {instance net} for each pin taken off.
proc clock_tree::take_clocks {pattern} {
  set taken {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm clk]
    set net [$clock_pin getNet]
    if {$net eq "NULL"} {
      utl::error FLW 50 "[$inst getName] has no clock"
    }
    lappend taken [list [$inst getName] [$net getName]]
    $clock_pin disconnect
  }
  utl::info FLW 51 "took [llength $taken] clock pins of $pattern off the clock net"
  return $taken
}

# Groups of at most LIMIT pins, and no wider or taller than SPAN (dbu)
proc clock_tree::split_by_halves {pins limit {span inf}} {
  set xs [lmap pin $pins { lindex $pin 1 }]
  set ys [lmap pin $pins { lindex $pin 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] == 1 || ([llength $pins] <= $limit && max($width, $height) <= $span)} {
    return [list $pins]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_halves [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_by_halves [lrange $sorted $half end] $limit $span]]
}

# Clock gates of another master
proc clock_tree::swap_gates {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $inst swapMaster $master
      incr swapped
    }
  }
  utl::info FLW 53 "$swapped clock gates are now $master_name"
}

# Clock gate split
# A gate that loads hundreds of flops would sit near the root, 150 ps or more
# ahead of its flops, and its enable would lose that much of the cycle. We split
# each gate's flops into groups of at most LIMIT by halving along the longer
# side, and give each group a copy of the gate at its centre. The tree then
# reaches the copies late, next to their flops.
proc clock_tree::split_gates {limit {span inf}} {
  set block [ord::get_db_block]
  set copies 0
  foreach gate [$block getInsts] {
    set master [$gate getMaster]
    if {![string match ICG* [$master getName]]} continue
    set gated_net [[$gate findITerm GCLK] getNet]
    set pins {}
    foreach iterm [$gated_net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend pins [list $iterm $x $y]
    }

    # A gate whose only loads were SRAM clock pins has none left here, and
    # post_cts.tcl places it with the SRAM buffers.
    if {![llength $pins]} continue

    set index 0
    foreach group [split_by_halves $pins $limit $span] {
      set x [expr {round([tcl::mathop::+ {*}[lmap pin $group { lindex $pin 1 }]] / [llength $group])}]
      set y [expr {round([tcl::mathop::+ {*}[lmap pin $group { lindex $pin 2 }]] / [llength $group])}]
      if {$index == 0} {
        set copy $gate
      } else {
        set copy [odb::dbInst_create $block $master "[$gate getName]_$index"]
        foreach pin {CLK ENA SE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gated_net getName]_$index"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach pin $group {
          set iterm [lindex $pin 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr copies
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr index
    }
  }
  global_connect
  detailed_placement
  utl::info FLW 52 "added $copies clock gate copies"
}

# Clock arrival at a pin in ps at one corner, midway between early and late
proc clock_tree::arrival {pin_name clock corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $times $clock $corner]} {
    utl::error FLW 60 "no clock arrival at $pin_name"
  }
  return [sta::time_sta_ui [dict get $times $clock $corner]]
}

# Register tree taps
# Every net that the root reaches through buffers alone, with its driver pin
# and the positions of its pins. The gated branches start at clock gates and
# are left out, since the SRAMs run on the free clock.
proc clock_tree::taps {root} {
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
  return $taps
}

proc clock_tree::tap_distance {tap x y} {
  set nearest inf
  foreach point [lindex $tap 2] {
    lassign $point px py
    set nearest [expr {min($nearest, abs($px - $x) + abs($py - $y))}]
  }
  return $nearest
}

# Clock input of a buffer or a clock gate
proc clock_tree::clock_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

# Tap buffers
# With tap_buffer set to a master, each SRAM branch hangs on the tree through a
# buffer of its own, placed at the tap net's pin nearest the branch, so that the
# balanced tree sees one small input. In the bank, tapped straight, the wires up
# to the channels' mouths made the flops below the tapped nets up to 26 ps later
# at SS on run clean-3's placement, and the gate copies up to 37 ps. The top's
# SRAMs stand beside their taps and are tapped straight.
namespace eval clock_tree {
  variable tap_buffer ""
}

proc clock_tree::connect_tap {buffer net} {
  variable tap_buffer
  if {$tap_buffer eq ""} {
    set input [clock_input $buffer]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $net
    return
  }
  set block [ord::get_db_block]
  set tap [$block findInst "[$buffer getName]_tap_buffer"]
  if {$tap eq "NULL"} {
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster $tap_buffer] "[$buffer getName]_tap_buffer"]
    set tap_net [odb::dbNet_create $block "[$buffer getName]_tap"]
    $tap_net setSigType CLOCK
    [$tap findITerm Y] connect $tap_net
    set input [clock_input $buffer]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $tap_net
  }
  set input [$tap findITerm A]
  if {[$input getNet] ne "NULL"} { $input disconnect }

  set box [$buffer getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest inf
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found px py
    if {!$found} continue
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set place [list $px $py]
    }
  }
  set master [$tap getMaster]
  lassign $place px py
  $tap setLocation [expr {$px - [$master getWidth] / 2}] [expr {$py - [$master getHeight] / 2}]
  $tap setPlacementStatus PLACED
  $input connect $net
}

# Tree net that a buffer or gate is tapped from
proc clock_tree::tap_net {buffer} {
  set tap [[ord::get_db_block] findInst "[$buffer getName]_tap_buffer"]
  if {$tap eq "NULL"} {
    return [[clock_input $buffer] getNet]
  }
  return [[$tap findITerm A] getNet]
}

proc clock_tree::group_arrival {members clock corner} {
  set total 0
  foreach inst $members {
    set total [expr {$total + [arrival [$inst getName]/clk $clock $corner]}]
  }
  return [expr {$total / [llength $members]}]
}

# SRAM buffers and their taps
# BUFFERS lists {buffer members x y} with each buffer, or clock gate, placed and
# driving its SRAMs. Wire delay hardly changes between the corners, so the SRAMs
# cannot match the flops at both. Each buffer tries the six nearest tree nets
# that arrive at least 20 ps ahead of the flops' mean at the slow corner, and
# keeps the one whose larger miss of that mean, at the slow or the fast corner,
# is least. All buffers try their next candidate together, to save timing
# updates.
#
# With PREDICT set, the nearest nets may not serve a slower branch (a clock
# gate in place of the buffer). Each buffer is then first tapped from its
# nearest net to measure its own delay at both corners, and the six nets whose
# arrival plus that delay lands nearest the mean are tried after the six
# nearest.
proc clock_tree::choose_taps {buffers taps clock {predict 0}} {
  foreach corner {slow fast} {
    set target($corner) [mean_clock_arrival $clock $corner]
  }
  foreach entry $buffers {
    lassign $entry buffer members x y
    set candidates {}
    foreach tap $taps {
      if {[arrival [lindex $tap 1] $clock slow] > $target(slow) - 20} continue
      lappend candidates [list [tap_distance $tap $x $y] [lindex $tap 0] [lindex $tap 1]]
    }
    if {![llength $candidates]} {
      utl::error FLW 61 "no clock tree net arrives early enough for [$buffer getName]"
    }
    set choices($buffer) [lrange [lsort -real -index 0 $candidates] 0 5]
    set tried($buffer) {}
    if {$predict} {
      set nearest($buffer) $candidates
      connect_tap $buffer [lindex $choices($buffer) 0 1]
    }
  }

  # Branch delay on the nearest net
  if {$predict} {
    estimate_parasitics -placement
    foreach entry $buffers {
      lassign $entry buffer members
      set driver [lindex $choices($buffer) 0 2]
      foreach corner {slow fast} {
        set branch($corner) [expr {[group_arrival $members $clock $corner] - [arrival $driver $clock $corner]}]
      }
      set ranked {}
      foreach candidate $nearest($buffer) {
        set miss 0
        foreach corner {slow fast} {
          set landing [expr {[arrival [lindex $candidate 2] $clock $corner] + $branch($corner)}]
          set miss [expr {max($miss, abs($landing - $target($corner)))}]
        }
        lappend ranked [list $miss {*}[lrange $candidate 1 end]]
      }
      set choices($buffer) [concat $choices($buffer) [lrange [lsort -real -index 0 $ranked] 0 5]]
      utl::info FLW 57 "[$buffer getName]: branch [format %.1f $branch(slow)] and\
        [format %.1f $branch(fast)] ps, best predicted miss [format %.1f [lindex [lsort -real -index 0 $ranked] 0 0]] ps"
    }
  }

  for {set round 0} {$round < ($predict ? 12 : 6)} {incr round} {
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
        set miss [expr {max($miss, abs([group_arrival $members $clock $corner] - $target($corner)))}]
      }
      lappend tried($buffer) [list $miss [tap_net $buffer]]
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
    utl::info FLW 62 "[$buffer getName] on [[tap_net $buffer] getName]: SRAM clock at\
      [format %.1f [group_arrival $members $clock slow]] and\
      [format %.1f [group_arrival $members $clock fast]] ps,\
      flop mean [format %.1f $target(slow)] and [format %.1f $target(fast)] ps"
  }
}

# Pads ahead of early clock gates
# The builder balances the gate copies by its own estimate and can leave a few
# well ahead of the rest. Each gate whose flops arrive on average more than
# LIMIT ps ahead of the flops' mean at the slow corner gets a buffer of MASTER
# in front of its clock pin.
proc clock_tree::pad_early_gates {clock limit master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set target [mean_clock_arrival $clock slow]
  set early {}
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set gated_net [[$gate findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} continue
    set pins [flops_below $gated_net]
    if {![llength $pins]} continue
    set total 0
    foreach pin $pins {
      set total [expr {$total + [arrival $pin $clock slow]}]
    }
    if {$total / [llength $pins] < $target - $limit} {
      lappend early $gate
    }
  }

  foreach gate $early {
    set clock_pin [$gate findITerm CLK]
    set pad [odb::dbInst_create $block $master "[$gate getName]_pad"]
    [$pad findITerm A] connect [$clock_pin getNet]
    set net [odb::dbNet_create $block "[$gate getName]_padded"]
    $net setSigType CLOCK
    [$pad findITerm Y] connect $net
    $clock_pin disconnect
    $clock_pin connect $net
    $pad setLocation {*}[$gate getLocation]
    $pad setPlacementStatus PLACED
  }
  detailed_placement
  estimate_parasitics -placement
  utl::info FLW 58 "[llength $early] clock gates more than $limit ps ahead of the flops' mean padded"
}

# Repair on the built tree
# The port budgets count from the registers' mean arrival, so the SDC is read
# again once the tree exists. Then slew and load repair (the clock gates'
# enables too), setup and hold repair at both corners, and the stage's figures.
proc clock_tree::repair {} {
  set ::clock_tree_built 1
  uplevel #0 [list source $::env(TIMING_SDC)]
  estimate_parasitics -placement
  repair_design_helper
  repair_timing_helper
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  set ::report_stage 4_cts
  uplevel #0 [list source [file join $::clock_tree::directory stage_report.tcl]]
}

# Buffer chain
# One buffer of MASTER at each point (um), each driving the next, from the net
# FROM. Returns the last buffer's output net.
proc clock_tree::chain {from points master prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master]
  set net $from
  set index [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] ${prefix}_*]]
  foreach point $points {
    lassign $point x y
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${prefix}_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    incr index
  }
  return $net
}

# Free flops in groups
# Flops that no clock gate drives sit one cell higher in the tree than gated
# ones, which arrive a gate's delay later. Each group of at most LIMIT free
# flops on NET, no more than 60 um across, gets a buffer of MASTER at its
# centre, so that every flop sits below one cell.
proc clock_tree::group_free_flops {net limit master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    if {![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend pins [list $iterm $x $y]
  }
  set index 0
  set span [expr {60 * [$block getDbUnitsPerMicron]}]
  foreach group [split_by_halves $pins $limit $span] {
    set x [expr {round([tcl::mathop::+ {*}[lmap pin $group { lindex $pin 1 }]] / [llength $group])}]
    set y [expr {round([tcl::mathop::+ {*}[lmap pin $group { lindex $pin 2 }]] / [llength $group])}]
    # A cell and a net of one name break the Verilog netlist, so the cell takes a suffix.
    set buffer [odb::dbInst_create $block $master "[$net getName]_group_buffer_$index"]
    [$buffer findITerm A] connect $net
    set group_net [odb::dbNet_create $block "[$net getName]_group_$index"]
    $group_net setSigType CLOCK
    [$buffer findITerm Y] connect $group_net
    foreach pin $group {
      [lindex $pin 0] disconnect
      [lindex $pin 0] connect $group_net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr index
  }
  detailed_placement
  utl::info FLW 54 "[llength $pins] free flops on [$net getName] in $index groups"
}

# Clock pins of the flops below NET, through buffers, inverters and clock gates
proc clock_tree::flops_below {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF)} $master]} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {[regexp {^(BUF|INV|CKINV|ICG)} $master] && [[$iterm getMTerm] getName] in {A CLK}} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
  return $found
}
