# Bank pin placement
#
# Chain bits enter west and leave east at the same height, inside the logic
# strip, on every second track of M4 and M6. Metadata, clock, reset and scan pins
# sit on M5 along the south edge, which faces the middle channel. This runs
# after the power grid, so that pins keep clear of its M5 and M6 straps.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc to_microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Track positions of a layer in one direction, from the block's track grid
proc track_positions {layer_name} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set positions {}
  if {[[[ord::get_db_tech] findLayer $layer_name] getDirection] eq "HORIZONTAL"} {
    foreach y [$grid getGridY] { lappend positions [to_microns $y] }
  } else {
    foreach x [$grid getGridX] { lappend positions [to_microns $x] }
  }
  return $positions
}

# Spans of the supply wires on a layer that come within 1 um of one edge
proc supply_spans {layer_name edge} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set reach [$block getDbUnitsPerMicron]
  set spans {}
  foreach net [$block getNets] {
    if {!([$net getSigType] in {POWER GROUND})} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne $layer_name} continue
        if {$edge eq "west" && [$box xMin] < [$die xMin] + $reach} {
          lappend spans [list [to_microns [$box yMin]] [to_microns [$box yMax]]]
        } elseif {$edge eq "south" && [$box yMin] < [$die yMin] + $reach} {
          lappend spans [list [to_microns [$box xMin]] [to_microns [$box xMax]]]
        }
      }
    }
  }
  return $spans
}

# Every step-th track in [low, high] whose pin keeps clear of the spans
proc free_tracks {layer_name step low high spans clearance} {
  set half [expr {[to_microns [[[ord::get_db_tech] findLayer $layer_name] getWidth]] / 2 + $clearance}]
  set free {}
  set index 0
  foreach position [track_positions $layer_name] {
    if {$position < $low || $position > $high} continue
    if {[incr index] % $step} continue
    set clear 1
    foreach span $spans {
      lassign $span span_low span_high
      if {$position + $half > $span_low && $position - $half < $span_high} {
        set clear 0
        break
      }
    }
    if {$clear} { lappend free $position }
  }
  return $free
}

proc port_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return [lsort -dictionary $names]
}

# Logic strip height
# The strip ends at the SRAM row's halo.
set strip_top $die_height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set strip_top [expr {min($strip_top, [to_microns [[$inst getBBox] yMin]])}]
  }
}
set strip_top [expr {$strip_top - $::env(MACRO_ROWS_HALO_Y)}]

# Chain pin order, from north to south
# Controls come first, nearest the SRAM address pins, then the data bits with
# command and return interleaved so that both chains' byte lanes meet.
set chain_pairs {}
foreach field {valid write hop* set* way tag* inject*} {
  foreach name [port_bits cmd_in_$field] {
    lappend chain_pairs [list $name [string map {cmd_in_ cmd_out_} $name]]
  }
}
foreach field {valid tag* err fix} {
  foreach name [port_bits ret_in_$field] {
    lappend chain_pairs [list $name [string map {ret_in_ ret_out_} $name]]
  }
}
set data_width [llength [port_bits cmd_in_data*]]
for {set bit [expr {$data_width - 1}]} {$bit >= 0} {incr bit -1} {
  lappend chain_pairs [list "cmd_in_data\[$bit\]" "cmd_out_data\[$bit\]"]
  lappend chain_pairs [list "ret_in_data\[$bit\]" "ret_out_data\[$bit\]"]
}

# Chain slots
# Take every second M4 and M6 track in the strip and spread the pins evenly over
# them, so both layers carry about the same share.
set chain_low 1.0
set chain_high [expr {$strip_top - 1.0}]
set slots {}
foreach y [free_tracks M4 2 $chain_low $chain_high {} 0] {
  lappend slots [list $y M4]
}
foreach y [free_tracks M6 2 $chain_low $chain_high [supply_spans M6 west] 0.1] {
  lappend slots [list $y M6]
}
set slots [lsort -real -decreasing -index 0 $slots]
set slot_count [llength $slots]
set pin_count [llength $chain_pairs]
if {$slot_count < $pin_count} {
  utl::error FLW 1 "$pin_count chain pins need more than the $slot_count free tracks of the logic strip"
}

set pin_size(M4) {0.24 0.024}
set pin_size(M6) {0.32 0.032}
set index 0
foreach pair $chain_pairs {
  lassign [lindex $slots [expr {$index * $slot_count / $pin_count}]] y layer
  lassign $pair west east
  place_pin -pin_name $west -layer $layer -location [list 0 $y] \
    -pin_size $pin_size($layer) -force_to_die_boundary
  place_pin -pin_name $east -layer $layer -location [list $die_width $y] \
    -pin_size $pin_size($layer) -force_to_die_boundary
  incr index
}

# South edge
# clk takes the middle. Reset and scan pins flank it, the request bus lies to
# the west and the response bus to the east, each at 0.48 um (10 tracks).
set south_tracks [free_tracks M5 10 1.0 [expr {$die_width - 1.0}] [supply_spans M5 south] 0.1]
set middle 0
foreach x $south_tracks {
  if {abs($x - $die_width / 2) < abs([lindex $south_tracks $middle] - $die_width / 2)} {
    set middle [lsearch -exact $south_tracks $x]
  }
}
set west_side [concat {rst_n scan_en scan_in} [port_bits md_req_*]]
set east_side [concat {scan_out} [port_bits md_rsp_*]]
set south_pins [list [list clk $middle]]
set index $middle
foreach name $west_side { lappend south_pins [list $name [incr index -1]] }
set index $middle
foreach name $east_side { lappend south_pins [list $name [incr index]] }

foreach entry $south_pins {
  lassign $entry name slot
  if {$slot < 0 || $slot >= [llength $south_tracks]} {
    utl::error FLW 2 "no south edge track left for $name"
  }
  place_pin -pin_name $name -layer M5 -location [list [lindex $south_tracks $slot] 0] \
    -pin_size {0.024 0.24} -force_to_die_boundary
}

# Every signal port must now be placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {![llength $bpins] || !([[lindex $bpins 0] getPlacementStatus] in {PLACED FIXED LOCKED FIRM})} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 3 "ports without a place: [lrange $unplaced 0 9]"
}
