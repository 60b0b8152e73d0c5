# Clock tree preparation

# Clock wire estimate
# The tree is routed on M4 to M6. The platform's clock wire resistance (51
# ohm/um) would make the builder add levels that the routed tree doesn't need.
set_wire_rc -clock -layer M5

# SRAM clock pins off the clock net
# The tree builder would give the SRAMs a macro tree of their own, clocked well
# ahead of the flops. post_cts.tcl hangs them on the register tree instead.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 50 "SRAM [$inst getName] has no clock"
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $clock_pin disconnect
}
utl::info FLW 51 "took [llength $::sram_clock_pins] SRAM clock pins off the clock net"

# Clock gate split
# Each of the bank's clock gates loads 500 flops or more, so the tree builder
# would put it near the root, 150 ps or more ahead of its flops, and its enable
# would lose that much of the cycle. We split each gate's flops into groups of
# at most 24 by halving along the longer side, and give each group a copy of
# the gate at its centre. The tree then reaches the copies late, next to their
# flops.
proc split_by_halves {pins limit} {
  if {[llength $pins] <= $limit} { return [list $pins] }
  set xs [lmap pin $pins { lindex $pin 1 }]
  set ys [lmap pin $pins { lindex $pin 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_halves [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_halves [lrange $sorted $half end] $limit]]
}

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
  set groups [split_by_halves $pins 24]
  set index 0
  foreach group $groups {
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
