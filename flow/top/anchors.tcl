# Registers fixed before placement, after the taps
# Each column of banks has its own bank reset register, which drives the reset pins of the
# column's two banks, and the east reset register drives the synchronous reset of the 512
# east output flops. We fix each bank reset register in the middle channel below its north
# bank's reset pin, so that the long run from the copy's first register beside the
# synchronizer is on its input and the wire to the two pins is short. We fix the east one in the east strip
# at the channel's height, so that the long wire is on its input and not on the wide fanout.
# The ring output register drives the ring_out ports at the east edge, but wirelength alone
# leaves it beside the ring stop in the west strip, with 800 um of port wire behind it. We
# fix it in the east strip beside its pins, where the frame has a whole ring cycle to reach it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bank_master [[ord::get_db] findMaster llc_bank]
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

# Bank reset registers
# Register c serves column c, whose north bank is bank 2 * (C - 1 - c).
set columns $::env(TOP_BANK_COLUMNS)
set bank_at {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "llc_bank" && [regexp {(\d+)\D*$} [$inst getName] -> index]} {
    dict set bank_at $index $inst
  }
}
set found [registers u_reset_ctrl.bank_rst_n*]
if {[llength $found] != $columns} {
  error "anchors: [llength $found] bank reset registers for $columns columns"
}
foreach inst $found {
  if {![regexp {bank_rst_n\\?\[(\d+)\\?\]} [$inst getName] -> column] || $column >= $columns} {
    error "anchors: no column number in [$inst getName]"
  }
  set north [expr {2 * ($columns - 1 - $column)}]
  if {![dict exists $bank_at $north]} {
    error "anchors: no bank $north for [$inst getName]"
  }
  set pin [[dict get $bank_at $north] findITerm rst_n]
  if {$pin eq "NULL"} {
    error "anchors: bank $north has no rst_n pin"
  }
  set box [$pin getBBox]
  fix_register $inst [expr {([$box xMin] + [$box xMax]) / 2}] $centre_y
}

# East reset register
set found [registers u_reset_ctrl.east_rst_n*]
if {[llength $found] != 1} {
  error "anchors: u_reset_ctrl.east_rst_n* matches [llength $found] registers, not one"
}
fix_register [lindex $found 0] $east_x $centre_y

# Ring output register, one row pair apart above the east reset register
set y $centre_y
foreach inst [registers u_ring_stop.u_out_reg.*] {
  set y [expr {$y + round(0.54 * $dbu)}]
  fix_register $inst $east_x $y
}

# Data correction event register, in the middle channel west of the east column
# Its inputs are the return chain's fix flags from banks 0 and 1, whose pins stand on the
# east column's east edge, and each bank was signed off with 545.4 ps of the cycle for the
# top's side of that output. Its output counts an event in the west strip's status
# registers, with a whole cycle. Placed freely at the centroid of its nets, it stood at
# x = 398 um in run clean-4, and the flag of bank 1 took 602.3 ps to reach it at SS; in
# clean-3 it stood at x = 641 um and took 416.5 ps. Fixed in the east strip (trial top-fix-1)
# it joined the strip's clock taps, whose split by height then changed, and the east merge's
# port registers ended up to 36.5 ps after the port-register mean at SS, against 30 ps. In
# the column channel west of the east column it stays a clock load of its own, as in clean-4.
set east_north [dict get $bank_at 0]
set found [registers u_east_merge.data_fix*]
if {[llength $found] != 1} {
  error "anchors: u_east_merge.data_fix* matches [llength $found] registers, not one"
}
fix_register [lindex $found 0] [expr {[[$east_north getBBox] xMin] - round($::env(TOP_COLUMN_CHANNEL) / 2.0 * $dbu)}] \
  $centre_y

# Inverter of the bank reset copies
# The synchronizer's scan flop has only QN, so synthesis drives core_rst_n and the four
# column copies through one inverter, which the placer puts beside core_rst_n in the west
# strip. In run top-route-5's first try the east copy's input then ran 400 um west from
# the synchronizer and 700 um back east. The copies get an inverter of their own.
set found [registers u_reset_ctrl.u_core_reset_sync.sync_rst_n*]
if {[llength $found] != 1} {
  error "anchors: [llength $found] core reset synchronizer output registers, not one"
}
set source [[[lindex $found 0] findITerm QN] getNet]
set copies [registers u_reset_ctrl.column_copy*]
set shared [[[lindex $copies 0] findITerm D] getNet]
set inverter NULL
foreach iterm [$shared getITerms] {
  if {[$iterm isOutputSignal]} { set inverter [$iterm getInst] }
}
if {$inverter eq "NULL" || ![string match INV* [[$inverter getMaster] getName]] || \
  [[$inverter findITerm A] getNet] ne $source} {
  error "anchors: the bank reset copies are not driven by an inverter of the synchronizer's output"
}
set column_inverter [odb::dbInst_create $block [$inverter getMaster] reset_column_inverter]
set column_net [odb::dbNet_create $block reset_column_copy]
[$column_inverter findITerm A] connect $source
[$column_inverter findITerm Y] connect $column_net
foreach inst $copies {
  set pin [$inst findITerm D]
  if {[$pin getNet] ne $shared} {
    error "anchors: [$inst getName] does not take the shared reset"
  }
  $pin disconnect
  $pin connect $column_net
}
global_connect
puts "anchors: [llength $copies] bank reset copies moved to reset_column_inverter"

# The copies' first registers stand beside the synchronizer, which placement keeps at the
# rst_n pin in the channel between the middle columns, half-way between the outer bank
# reset registers. Placed freely, they sat beside their banks, and design repair chained
# the inverter's net from west to east: 828 ps to the east copy at placement.
set xs [lmap inst [registers u_reset_ctrl.bank_rst_n*] { lindex [$inst getLocation] 0 }]
set reset_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
foreach inst $copies {
  fix_register $inst $reset_x $centre_y
}
