# Top scan chains in clock-leaf order

namespace eval scan_order {}

# Driver of a flop's clock pin: its clock gate or group buffer
proc scan_order::leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [[$iterm getInst] getName]
      }
    }
  }
  utl::error FLW 96 "scan flop [$inst getName] has no clock leaf"
}

# Next scan input below a net, through repair buffers, or the scan output buffer
proc scan_order::next_load {net out_buffer} {
  set frontier [list $net]
  for {set hop 0} {$hop < 40 && [llength $frontier]} {incr hop} {
    set following {}
    foreach candidate $frontier {
      foreach iterm [$candidate getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" || $inst eq $out_buffer} {
          return $inst
        }
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend following $output
          }
        }
      }
    }
    set frontier $following
  }
  return ""
}

# Flops from the chain's input net to its scan output buffer
proc scan_order::walk {net out_buffer} {
  set flops {}
  set seen [dict create]
  while {1} {
    set next [scan_order::next_load $net $out_buffer]
    if {$next eq ""} {
      utl::error FLW 90 "scan chain ends after [llength $flops] flops without reaching [$out_buffer getName]"
    }
    if {$next eq $out_buffer} {
      return $flops
    }
    if {[dict exists $seen [$next getName]]} {
      utl::error FLW 91 "scan chain loops at [$next getName]"
    }
    dict set seen [$next getName] 1
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
}

proc scan_order::changes {flops} {
  set count 0
  set previous ""
  foreach flop $flops {
    set leaf [scan_order::leaf $flop]
    if {$previous ne "" && $leaf ne $previous} {
      incr count
    }
    set previous $leaf
  }
  return $count
}

# Buffer chain left without loads
proc scan_order::remove_unloaded {net} {
  set removed 0
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      break
    }
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $next
  }
  return $removed
}

# Stitch one chain again
# The location order of scan_stitch.tcl changes clock leaf about every second flop, and
# between two leaves the 5% derates and the skew outweigh a clock-to-output of 30 ps at FF,
# so the tree's hold repair filled the scan paths. We keep each leaf's flops together, the
# leaves in the order of the location sweep, and the chain's ends, flops and length.
proc scan_order::restitch {index} {
  set block [ord::get_db_block]
  set head [$block findNet "scan_chain_${index}_in"]
  set out_buffer [$block findInst "scan_out_${index}_buffer"]
  if {$head eq "NULL" || $out_buffer eq "NULL"} {
    utl::error FLW 92 "chain $index has no scan_chain_${index}_in net or scan_out_${index}_buffer"
  }
  set flops [scan_order::walk $head $out_buffer]

  # Leaves in sweep order
  set leaves {}
  set members [dict create]
  foreach flop $flops {
    set leaf [scan_order::leaf $flop]
    if {![dict exists $members $leaf]} {
      lappend leaves $leaf
    }
    dict lappend members $leaf $flop
  }
  set ordered {}
  foreach leaf $leaves {
    lappend ordered {*}[dict get $members $leaf]
  }

  # A synchronizer's first stage never ends a chain, since its output would reach a port.
  set last [expr {[llength $ordered] - 1}]
  while {$last >= 0 && [string match *stage1* [[lindex $ordered $last] getName]]} {
    incr last -1
  }
  if {$last < 0} {
    utl::error FLW 93 "chain $index holds only synchronizer first stages"
  }
  set ordered [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]

  # Rewire
  set old_nets {}
  set old_seen [dict create]
  set out_pin [$out_buffer findITerm A]
  foreach iterm [concat [lmap flop $flops {$flop findITerm SI}] [list $out_pin]] {
    set name [[$iterm getNet] getName]
    if {![dict exists $old_seen $name]} {
      dict set old_seen $name 1
      lappend old_nets $name
    }
    $iterm disconnect
  }
  set net $head
  foreach flop $ordered {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }
  $out_pin connect $net
  set removed 0
  foreach name $old_nets {
    incr removed [scan_order::remove_unloaded [$block findNet $name]]
  }

  set check [scan_order::walk $head $out_buffer]
  if {[llength $check] != [llength $flops]} {
    utl::error FLW 94 "chain $index holds [llength $check] flops after stitching, not [llength $flops]"
  }
  utl::info FLW 95 [format "chain %d: %d flops in %d clock leaves, %d leaf changes before and %d after, %d buffers removed" \
    $index [llength $flops] [llength $leaves] [scan_order::changes $flops] [scan_order::changes $check] $removed]
}
