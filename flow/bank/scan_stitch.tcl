# Scan chain stitching by location, after global placement
#
# One chain runs scan_in -> scan_out through every scan flop. It starts and ends
# at the middle of the south edge: it sweeps the lower half west of the middle
# outward, the upper half from west to east, and the lower half east of the
# middle back inward, in 5 um columns walked alternately up and down. SDFH has
# only QN, so the chain inverts at every flop.
#
# This runs after the global placement with pins (POST_GLOBAL_PLACE_TCL). The
# pins are placed with the power grid, so the flow skips its placement without
# pins and nothing is placed yet at POST_GLOBAL_PLACE_SKIP_IO_TCL.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_width [expr {5 * $dbu}]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {![llength $flops]} {
  utl::error FLW 30 "no scan flops to stitch"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Regions around the middle of the south edge
set heights {}
foreach inst $flops { lappend heights [lindex [center $inst] 1] }
set heights [lsort -integer $heights]
set split_y [lindex $heights [expr {[llength $heights] / 2}]]
set split_x [[[lindex [[$block findBTerm scan_in] getBPins] 0] getBBox] xMin]

# Sort key: region, column along the sweep, height along the walk
set keyed {}
foreach inst $flops {
  lassign [center $inst] x y
  set column [expr {$x / $column_width}]
  if {$y >= $split_y} {
    set region 1
    set step $column
  } elseif {$x < $split_x} {
    set region 0
    set step [expr {-$column}]
  } else {
    set region 2
    set step [expr {-$column}]
  }
  set height [expr {$column % 2 ? -$y : $y}]
  lappend keyed [list $region $step $height $inst]
}
set ordered [lsort -integer -index 2 $keyed]
set ordered [lsort -integer -index 1 $ordered]
set ordered [lsort -integer -index 0 $ordered]

# Port buffers
proc port_buffer {name port} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set scan_in_net [[$block findBTerm scan_in] getNet]
set buffer [port_buffer scan_in_buffer scan_in]
set chain_net [odb::dbNet_create $block scan_in_buffered]
[$buffer findITerm A] connect $scan_in_net
[$buffer findITerm Y] connect $chain_net

foreach entry $ordered {
  set flop [lindex $entry 3]
  [$flop findITerm SI] connect $chain_net
  set chain_net [[$flop findITerm QN] getNet]
  if {$chain_net eq "NULL"} {
    set chain_net [odb::dbNet_create $block "[$flop getName]_scan"]
    [$flop findITerm QN] connect $chain_net
  }
}

# scan_out loses its tie cell and takes the last flop through a buffer
set scan_out_net [[$block findBTerm scan_out] getNet]
foreach iterm [$scan_out_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
}
set buffer [port_buffer scan_out_buffer scan_out]
[$buffer findITerm A] connect $chain_net
[$buffer findITerm Y] connect $scan_out_net

utl::info FLW 31 "stitched [llength $ordered] scan flops from scan_in to scan_out"

# The new buffers join the supply nets by the power grid's rules
global_connect
