# Bump feed points of the llc_slice grid, written for the static IR-drop check
# Bumps stand on a square grid, VDD where column plus row is even and VSS where it is odd.
# Each feeds every M9 strap of its net under its 16 um pad at three points.

set bump_pitch $::env(TOP_BUMP_PITCH)
set pad_half 8.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set bump_x0 [expr {fmod($die_width, $bump_pitch) / 2}]
set bump_y0 [expr {fmod($die_height, $bump_pitch) / 2}]

# Centres of the straps of the net that lie wholly under the pad and run through all
# three feed points
proc straps_under {net_name layer_name x y half reach} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set centres {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] ne $layer_name} continue
      set low [expr {double([$box xMin]) / $dbu}]
      set high [expr {double([$box xMax]) / $dbu}]
      if {$low >= $x - $half && $high <= $x + $half && [$box yMin] <= ($y - $reach) * $dbu && [$box yMax] >= ($y + $reach) * $dbu} {
        lappend centres [expr {($low + $high) / 2}]
      }
    }
  }
  if {![llength $centres]} {
    error [format "bumps: no %s strap on %s under the bump at %.3f %.3f" $net_name $layer_name $x $y]
  }
  return [lsort -real -unique $centres]
}

set points [dict create VDD {} VSS {}]
set count [dict create VDD 0 VSS 0]
for {set column 0} {$bump_x0 + $column * $bump_pitch < $die_width} {incr column} {
  for {set row 0} {$bump_y0 + $row * $bump_pitch < $die_height} {incr row} {
    set x [expr {$bump_x0 + $column * $bump_pitch}]
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    foreach strap [straps_under $net M9 $x $y $pad_half 6] {
      foreach offset {-6 0 6} {
        dict lappend points $net [format {["M9", %.3f, %.3f]} $strap [expr {$y + $offset}]]
      }
    }
    dict incr count $net
  }
}

set out [open $::env(TOP_POWER_SOURCES) w]
puts $out "# Feed points of the llc_slice bumps, $bump_pitch um pitch, written by flow/top/bumps.tcl"
puts $out "\[power\]"
foreach net {VDD VSS} {
  puts $out "sources.$net = \[[join [dict get $points $net] {, }]\]"
}
close $out
puts "bumps: [dict get $count VDD] VDD and [dict get $count VSS] VSS bumps at $bump_pitch um, in $::env(TOP_POWER_SOURCES)"
