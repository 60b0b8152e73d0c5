# Clock tree preparation

source [file join [file dirname [info script]] .. common clock_tree.tcl]
set block [ord::get_db_block]

# Clock wire estimate
# The tree is routed on M4 to M7. The platform's clock wire resistance (51
# ohm/um) would make the builder add levels that the routed tree doesn't need.
set_wire_rc -clock -layer M5

# Macros and clock gates
# The builder would put the banks, the SRAMs and the clock gates on one macro
# tree across the die, and balanced against the flops it clocked the top's flops
# 640 to 880 ps after the port. The banks get trunks of their own here, and
# post_cts.tcl hangs the SRAMs on the register tree.
set ::sram_clock_pins [clock_tree::take_clocks fakeram*]
set ::bank_clock_pins [clock_tree::take_clocks llc_bank]

# SRAM clock gates
# Each SRAM's clock net comes from a clock gate of its own, which post_cts.tcl
# places beside the SRAM and taps from the register tree. Its clock pin leaves
# the clock net too, so that no trunk or tree is built for it where placement
# left it.
foreach entry $::sram_clock_pins {
  set driver [[$block findNet [lindex $entry 1]] getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 63 "the clock of [lindex $entry 0] comes from no clock gate"
  }
  [[$driver getInst] findITerm CLK] disconnect
}
utl::info FLW 64 "took [llength $::sram_clock_pins] SRAM clock gates off the clock net"

# Speed of the top's tree
# Its strips lie about 600 um of trunk from the port, and the banks' flops sit
# 245 ps below their pins, so the top's flops have little room under the 595 ps
# limit. The builder's buffers are SLVT.
set ::env(CTS_ARGS) [string map {_75t_L _75t_SL} $::env(CTS_ARGS)]

# Clock gates and free flops alike
# Every flop sits one cell below a tap's tree: a clock gate or a BUFx4 group
# buffer, each driving at most 24 flops within 60 um. In run top-route-2 the
# builder put two levels of BUFx8 below each ICGx2 of the east merge, which
# clocked its data registers up to 78 ps after the free ones. The gates are now
# ICGx4, strong enough for 24 flops, and get no tree of their own.
clock_tree::swap_gates ICGx4_ASAP7_75t_SL
clock_tree::split_gates 24 [expr {60 * [$block getDbUnitsPerMicron]}]
clock_tree::group_free_flops [[$block findBTerm clk] getNet] 24 BUFx4_ASAP7_75t_SL

# Synchronizer stages on one group buffer
# The two stages of a reset synchronizer have one inverter between them, about 57 ps at FF,
# and the halving above may put them in two groups. In run clean-4 the core reset
# synchronizer's stages, 12 um apart in the middle channel, went to two groups, each with a
# chain of its own from the root: the second stage was clocked 51 ps after the first at FF
# with derates, the common path gave back 2.3 ps, and hold missed by 5.8 ps at sign-off.
# A first stage now joins its second stage's group, when the two stand within 30 um.
proc join_synchronizer_stages {pattern} {
  set block [ord::get_db_block]
  set limit [expr {30 * [$block getDbUnitsPerMicron]}]
  set joined 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set clock [$inst findITerm CLK]
    # The scan flops have only QN; follow it through at most one inverter to the second stage.
    set nets [list [[$inst findITerm QN] getNet]]
    set seconds {}
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[string match INV* $master] && $net eq [[$inst findITerm QN] getNet]} {
          lappend nets [[$load findITerm Y] getNet]
        } elseif {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "D"} {
          lappend seconds $load
        }
      }
    }
    if {[llength $seconds] != 1} {
      utl::warn FLW 97 "[$inst getName] feeds [llength $seconds] second stages; its clock is left as it is"
      continue
    }
    set second [lindex $seconds 0]
    set target [[$second findITerm CLK] getNet]
    lassign [$inst getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    set distance [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
    if {$target eq [$clock getNet]} {
      utl::info FLW 99 "[$inst getName] already shares [$target getName] with [$second getName]"
      continue
    }
    if {![string match *_group_* [$target getName]]} {
      utl::warn FLW 98 "[$second getName] is clocked by [$target getName], no group; [$inst getName] is left as it is"
      continue
    }
    if {$distance > $limit} {
      utl::warn FLW 98 "[$inst getName] stands [expr {$distance / 1000.0}] um from [$second getName]; its clock is left as it is"
      continue
    }
    $clock disconnect
    $clock connect $target
    incr joined
    utl::info FLW 99 "[$inst getName] joins [$target getName] with [$second getName]"
  }
  return $joined
}
# Wide groups
# In run top-route-4 a BUFx4 whose seven flops spread over 59 um (20 fF of wire)
# gave them 62.4 ps of clock slew at TT, against the limit of 60. A group wider
# than 40 um (half-perimeter of its flops) gets a BUFx6f instead.
proc upsize_wide_groups {pattern master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set limit [expr {40 * [$block getDbUnitsPerMicron]}]
  set upsized 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > $limit} {
      $inst swapMaster $master
      incr upsized
    }
  }
  utl::info FLW 81 "$upsized group buffers of $pattern wider than 40 um are now $master_name"
}
upsize_wide_groups clk_group_buffer_* BUFx6f_ASAP7_75t_SL

# Points every STEP um at most on the path from the port north to Y, then east or west to X
# Lanes
# Every chain of clk leaves its port north along the 12 um channel between banks 4 and 2,
# and in run top-route-5 the first buffers of its eleven chains stood in adjacent rows at the
# port's x, 78 to 99 um north of it: the top's worst VDD drop, 2.0031% against its 2% share,
# was on their rail. Each chain from a port now takes the next of six lanes: its first buffer
# comes 6 um nearer the port per lane, so that the first buffers spread over about 30 um of
# the channel instead of 20 um of one column of rows. The first segment only shrinks, and never
# so far that the rest would need another buffer, so no chain gets a buffer more.
array set ::trunk_lane {}
proc trunk_points {port_x port_y x y step} {
  set port_key [format %.3f_%.3f $port_x $port_y]
  if {![info exists ::trunk_lane($port_key)]} { set ::trunk_lane($port_key) 0 }
  set lane [expr {$::trunk_lane($port_key) % 6}]
  incr ::trunk_lane($port_key)
  set rise [expr {$y - $port_y}]
  set length [expr {abs($rise) + abs($x - $port_x)}]
  set count [expr {max(1, int(ceil($length / $step)))}]
  set first [expr {$length / $count}]
  if {$count > 1 && $lane > 0} {
    set first [expr {max($first - 6.0 * $lane, $length - $step * ($count - 1), 20.0)}]
  }
  set points {}
  for {set index 1} {$index <= $count} {incr index} {
    if {$count > 1} {
      set reach [expr {$first + ($length - $first) * ($index - 1) / ($count - 1)}]
    } else {
      set reach $length
    }
    if {$reach <= abs($rise)} {
      lappend points [list $port_x [expr {$port_y + ($rise >= 0 ? $reach : -$reach)}]]
    } else {
      set across [expr {$reach - abs($rise)}]
      lappend points [list [expr {$x > $port_x ? $port_x + $across : $port_x - $across}] $y]
    }
  }
  return $points
}

proc centroid {loads} {
  set x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / [llength $loads]}]
  return [list $x $y]
}

# Trunks
# The top's flops stand in the west strip (about 3,400 on clk, 210 on ring_clk)
# and the east strip (about 500 on clk, 9 on ring_clk). For each clock, a BUFx24
# beside its port drives a chain of BUFx16f to each strip, north to the middle
# channel and along it, a buffer every 100 um, all SLVT for speed. Each strip's
# loads on clk split by height into three groups, so that the builder's local
# trees stay shallow (the east strip's single tap spread its 35 loads over
# 345 um in run top-route-2). A few loads, such as the reset
# synchronizer beside the reset port, stand in the channels, 200 um or more
# from either strip; each gets a chain of its own. Returns the root net and
# the taps.
set ::trunk_step 100
set ::trunk_buffer BUFx16f_ASAP7_75t_SL
set die_middle [expr {double([[$block getDieArea] xMax]) / [$block getDbUnitsPerMicron] / 2}]
set ::middle_y [expr {double([[$block getDieArea] yMax]) / [$block getDbUnitsPerMicron] / 2}]
set ::west_end [expr {$::env(TOP_WEST_STRIP) + 100}]
set ::east_start [expr {2 * $die_middle - $::env(TOP_EAST_STRIP) - 100}]

proc register_trunk {port side_taps} {
  global trunk_step trunk_buffer middle_y west_end east_start
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  lassign [clock_tree::center [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]] port_x port_y
  set sides {}
  set strays {}
  foreach iterm [$port_net getITerms] {
    lassign [clock_tree::center [$iterm getBBox]] x y
    $iterm disconnect
    if {$x < $west_end} {
      dict lappend sides west [list $iterm $x $y]
    } elseif {$x > $east_start} {
      dict lappend sides east [list $iterm $x $y]
    } else {
      lappend strays [list $iterm $x $y]
    }
  }
  set root_net [clock_tree::chain $port_net [list [list $port_x [expr {$port_y + 3}]]] \
    BUFx24_ASAP7_75t_SL ${port}_root]

  set taps {}
  dict for {side loads} $sides {
    lassign [centroid $loads] x y
    set net [clock_tree::chain $root_net [trunk_points $port_x $port_y $x $middle_y $trunk_step] \
      $trunk_buffer ${port}_trunk_$side]
    set sorted [lsort -real -index 2 $loads]
    set groups [expr {min([dict get $side_taps $side], [llength $sorted])}]
    for {set group 0} {$group < $groups} {incr group} {
      set first [expr {[llength $sorted] * $group / $groups}]
      set last [expr {[llength $sorted] * ($group + 1) / $groups - 1}]
      # Clock gates and group buffers get taps of their own, so that the
      # balancing after the tree can pad whichever kind is early.
      set kinds [dict create]
      foreach load [lrange $sorted $first $last] {
        set kind [expr {[string match ICG* [[[[lindex $load 0] getInst] getMaster] getName]] ? "gates" : "flops"}]
        dict lappend kinds $kind $load
      }
      dict for {kind members} $kinds {
        set tap [clock_tree::chain $net [list [centroid $members]] $trunk_buffer ${port}_tap_${side}_$kind]
        foreach load $members { [lindex $load 0] connect $tap }
        lappend taps $tap
        utl::info FLW 75 "[llength $members] loads of $port in the $side go to [$tap getName]"
      }
    }
  }
  set index 0
  foreach load $strays {
    lassign $load iterm x y
    set tap [clock_tree::chain $root_net [trunk_points $port_x $port_y $x $y $trunk_step] \
      $trunk_buffer ${port}_stray_$index]
    $iterm connect $tap
    lappend taps $tap
    utl::info FLW 76 "[[$iterm getInst] getName] at [format %.0f $x] [format %.0f $y] gets [$tap getName]"
    incr index
  }
  return [list $root_net $taps]
}

clock_tree::group_free_flops [[$block findBTerm ring_clk] getNet] 24 BUFx4_ASAP7_75t_SL
upsize_wide_groups ring_clk_group_buffer_* BUFx6f_ASAP7_75t_SL
utl::info FLW 100 "[join_synchronizer_stages *reset_sync.reset_stage1*] first reset stages and\
  [join_synchronizer_stages *reset_sync.sync_stage1*] first ring stop stages moved to their second stage's group"
lassign [register_trunk clk {west 3 east 3}] root_net clk_taps
lassign [register_trunk ring_clk {west 1 east 1}] ring_root ring_taps
set ::register_taps [dict create clk $clk_taps ring_clk $ring_taps]
set port_x [lindex [clock_tree::center [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]] 0]
set port_y [lindex [clock_tree::center [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]] 1]

set columns {}
foreach entry $::bank_clock_pins {
  set inst [$block findInst [lindex $entry 0]]
  lassign [clock_tree::center [[$inst findITerm clk] getBBox]] x y
  dict lappend columns [format %.0f $x] [list $inst $x $y]
}
set ::bank_forks {}
dict for {key banks} $columns {
  set x [lindex $banks 0 1]
  set fork_y [expr {([lindex $banks 0 2] + [lindex $banks end 2]) / 2}]
  set net [clock_tree::chain $root_net [trunk_points $port_x $port_y $x $fork_y $::trunk_step] \
    $::trunk_buffer bank_clock_$key]
  foreach bank $banks {
    [[lindex $bank 0] findITerm clk] connect $net
  }
  dict set ::bank_forks $key [list $net [lmap bank $banks {lindex $bank 0}] $x $fork_y]
}
detailed_placement

# Scan chains by clock leaf
source [file join [file dirname [info script]] scan_order.tcl]
scan_order::restitch 8
scan_order::restitch 9

# The builder makes trees below the strips' taps only. Without the list it
# would buffer the trunks again.
set clock_nets {}
foreach net [concat $clk_taps $ring_taps] {
  lappend clock_nets [$net getName]
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $clock_nets " "]]]
