# Registers fixed before placement, after the taps
# The bank reset register drives the eight banks' reset pins along the whole middle channel,
# and the east reset register the synchronous reset of the 512 east output flops. We fix the
# first in the middle channel at the channel between columns 0 and 1. Its input comes from
# the core reset register through that register's wide tree in the west strip, so we keep
# the wire after the tree short and put the long run to the east banks behind the register.
# We fix the second in the east strip at the channel's height, so that the long wire is on
# its input and not on the wide fanout.
# The ring output register drives the ring_out ports at the east edge, but wirelength alone
# leaves it beside the ring stop in the west strip, with 800 um of port wire behind it. We
# fix it in the east strip beside its pins, where the frame has a whole ring cycle to reach it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bank_master [[ord::get_db] findMaster llc_bank]
set column_channel_x [expr {[$core xMin] + round(($::env(TOP_WEST_STRIP) + $::env(TOP_COLUMN_CHANNEL) / 2.0) * $dbu) + [$bank_master getWidth]}]
set east_x [expr {[$core xMax] - round($::env(TOP_EAST_STRIP) / 2.0 * $dbu)}]
set centre_y [expr {[$core yMin] + [$bank_master getHeight] + round($::env(TOP_MIDDLE_CHANNEL) / 2.0 * $dbu)}]

# First free stretch of a row at a height, searching east from a point. The register goes
# in the middle of a 4 um stretch, so that repair can upsize it in place.
proc free_site {x y width} {
  set stretch [expr {4 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] > $y || [$box yMax] <= $y || [$box xMin] > $x || [$box xMax] <= $x} continue
    set site [[$row getSite] getWidth]
    set taken {}
    foreach inst [$block getInsts] {
      set other [$inst getBBox]
      if {[$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
        lappend taken [list [$other xMin] [$other xMax]]
      }
    }
    for {set left [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]} {$left + $stretch <= [$box xMax]} {incr left $site} {
      set clear 1
      foreach span $taken {
        if {$left < [lindex $span 1] && $left + $stretch > [lindex $span 0]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set middle [expr {$left + ($stretch - $width) / 2 / $site * $site}]
        return [list $middle [$box yMin] [$row getOrient]]
      }
    }
  }
  error "anchors: no free site near [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}

proc fix_register {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [free_site $x $y [[$inst getMaster] getWidth]] x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "anchors: %s at %.3f %.3f" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc registers {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "anchors: no register matches $pattern"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Reset distribution
foreach {pattern x} [list u_reset_ctrl.bank_rst_n* $column_channel_x u_reset_ctrl.east_rst_n* $east_x] {
  set found [registers $pattern]
  if {[llength $found] != 1} {
    error "anchors: $pattern matches [llength $found] registers, not one"
  }
  fix_register [lindex $found 0] $x $centre_y
}

# Ring output register, one row pair apart above the east reset register
set y $centre_y
foreach inst [registers u_ring_stop.u_out_reg.*] {
  set y [expr {$y + round(0.54 * $dbu)}]
  fix_register $inst $east_x $y
}
