# SRAM row along the north edge
#
# From west to east: data pairs 0 and 1, the check column, data pairs 2 and 3.
# In each pair the way 0 SRAM is mirrored (MY) so that its pin edge faces the
# way 1 SRAM across one shared pin channel. The two check SRAMs stack in one
# column, two M4 tracks apart, with their pins toward the channel on its west
# side. Every SRAM keeps R0 or MY, so its read data pins (lower half of the pin
# edge) face the logic strip to the south.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_sram {pattern master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 10 "expected one $master_name matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# Placement grid
# x follows the site. y follows both the rows and the M4 tracks, so that the
# SRAMs' M4 pins land on tracks.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set y_step $row_height
while {$y_step % $m4_pitch} { incr y_step $row_height }

# Instances by name and master
set data_master fakeram_256x128
set check_master fakeram_256x64
for {set way 0} {$way < 2} {incr way} {
  for {set part 0} {$part < 4} {incr part} {
    set data($way,$part) [find_sram "u_way${way}_data${part}\\M" $data_master]
  }
  set check($way) [find_sram "u_way${way}_check\\M" $check_master]
}
set sram_width [[$data(0,0) getMaster] getWidth]
set sram_height [[$data(0,0) getMaster] getHeight]
set check_height [[$check(0) getMaster] getHeight]

# Channels
# The row spends what the nine SRAM columns leave of the core's width on five
# pin channels: one in each pair and one west of the check column. Pairs 0 and
# 1 are laid from the west edge, pairs 2 and 3 and the check column from the
# east edge, so the check channel takes up the rounding to the site grid, for
# which each channel gives up two sites.
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set channel [expr {([$core dx] - 9 * $sram_width - 10 * $site_width) / 5 / $site_width * $site_width}]
if {$channel < 4 * $dbu} {
  utl::error FLW 11 "pin channels of [expr {double($channel) / $dbu}] um are too narrow"
}

set row_y [expr {(([$core yMax] - $sram_height) / $y_step) * $y_step}]

proc put {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

proc round_up {value step} {
  return [expr {($value + $step - 1) / $step * $step}]
}

proc round_down {value step} {
  return [expr {$value / $step * $step}]
}

set x [$core xMin]
foreach part {0 1} {
  set x [round_up $x $site_width]
  put $data(0,$part) $x $row_y MY
  set x [round_up [expr {$x + $sram_width + $channel}] $site_width]
  put $data(1,$part) $x $row_y R0
  set x [expr {$x + $sram_width}]
}
set west_end $x

set x [$core xMax]
foreach part {3 2} {
  set x [round_down [expr {$x - $sram_width}] $site_width]
  put $data(1,$part) $x $row_y R0
  set x [round_down [expr {$x - $channel - $sram_width}] $site_width]
  put $data(0,$part) $x $row_y MY
}
set x [round_down [expr {$x - $sram_width}] $site_width]
put $check(0) $x $row_y R0
# The upper check SRAM stands two M4 tracks above the lower one: flush, its lowest
# read data pin sat 0.048 um above the shared edge and broke the M4 spacing rule.
set check_gap [expr {2 * $m4_pitch}]
if {$row_y + 2 * $check_height + $check_gap > [$core yMax]} {
  utl::error FLW 14 "the stacked check SRAMs do not fit below the core's top edge"
}
put $check(1) $x [expr {$row_y + $check_height + $check_gap}] R0
if {$x - $west_end < $channel} {
  utl::error FLW 12 "the check column's pin channel is narrower than the others"
}

foreach inst [concat [lmap key [lsort [array names data]] {set data($key)}] $check(0) $check(1)] {
  set box [$inst getBBox]
  utl::info FLW 13 "[$inst getName] [$inst getOrient] at [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]"
}
