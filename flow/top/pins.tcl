# Pin sides and order of llc_slice

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc bits {name first last} {
  set names {}
  set step [expr {$first <= $last ? 1 : -1}]
  for {set i $first} {$i != $last + $step} {incr i $step} {
    lappend names "$name\[$i\]"
  }
  return $names
}

proc span {low high} {
  return [format "%.3f-%.3f" $low $high]
}

# Bands from the bank array
# The middle channel carries the control pins. Every bit of the write data and of the read
# data meets both rows, whose bank pins for that bit lie at the same distance from the
# channel. Even bits face the south row and odd bits the north row: each data pin sits at
# the height of its bank pin in that row, so the register between them is a straight run
# from one and mirrored across the channel from the other.
set bank_master [[ord::get_db] findMaster llc_bank]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set channel_low [expr {$core_y + $bank_height}]
set channel_high [expr {$core_top - $bank_height}]
set middle_band [span [expr {$channel_low + 1}] [expr {$channel_high - 1}]]

proc bank_pin_y {master name} {
  set box [lindex [[lindex [[$master findMTerm $name] getMPins] 0] getGeometry] 0]
  return [expr {([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Hooks run inside a procedure, so the state that the procedures below share is global.
set ::pin_tracks [lsort -integer [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]]
set ::pin_taken [dict create]
set ::pin_rows [dict create south $channel_low north $channel_high master $bank_master]

# Nearest free M4 track to a height, searching outward, at most 2 um away. The tracks on
# either side stay empty, for the router's access to the pin.
proc free_track {y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set target [expr {round($y * $dbu)}]
  set index [lsearch -sorted -integer -bisect $::pin_tracks $target]
  for {set step 0} {$step < 100} {incr step} {
    foreach candidate [list [expr {$index - $step}] [expr {$index + 1 + $step}]] {
      if {$candidate < 0 || $candidate >= [llength $::pin_tracks]} continue
      set track [lindex $::pin_tracks $candidate]
      if {abs($track - $target) > 2 * $dbu} continue
      if {![dict exists $::pin_taken $candidate]} {
        foreach neighbour [list [expr {$candidate - 1}] $candidate [expr {$candidate + 1}]] {
          dict set ::pin_taken $neighbour 1
        }
        return [expr {double($track) / $dbu}]
      }
    }
  }
  error "pins: no free M4 track near $y"
}

proc place_data_pin {port x bank_pin row} {
  set reach [bank_pin_y [dict get $::pin_rows master] $bank_pin]
  if {$row eq "south"} {
    set y [expr {[dict get $::pin_rows south] - $reach}]
  } else {
    set y [expr {[dict get $::pin_rows north] + $reach}]
  }
  place_pin -pin_name $port -layer M4 -location [list $x [free_track $y]] \
    -pin_size {0.24 0.024} -force_to_die_boundary
}

# West edge
set west_control [concat \
  w_cmd_ready w_cmd_valid [bits w_cmd_op 0 1] [bits w_cmd_set 0 7] [bits w_cmd_way 0 3] \
  [bits w_cmd_tag 0 7] [bits w_train_addr 0 39] [bits w_train_pc 0 15] \
  w_pf_valid w_pf_ready [bits w_pf_addr 0 39] \
  w_bank_req w_bank_borrow [bits w_bank_id 0 2] w_bank_ack \
  ring_in_valid [bits ring_in_data 0 7]]
set_io_pin_constraint -region left:$middle_band -pin_names $west_control -group -order
for {set bit 0} {$bit < 512} {incr bit} {
  place_data_pin "w_wr_data\[$bit\]" 0 "cmd_in_data\[$bit\]" [expr {$bit % 2 ? "north" : "south"}]
}

# East edge
set east_control [concat e_rd_valid [bits e_rd_tag 0 7] e_rd_err ring_out_valid [bits ring_out_data 0 7]]
set_io_pin_constraint -region right:$middle_band -pin_names $east_control -group -order
for {set bit 0} {$bit < 512} {incr bit} {
  place_data_pin "e_rd_data\[$bit\]" $die_width "ret_out_data\[$bit\]" [expr {$bit % 2 ? "north" : "south"}]
}

# South edge
# The core clock and reset and the scan enable, which reach the whole die, enter in the
# channel between the two middle columns, under the clock trunk. The ring clock and reset
# enter below the west strip, beside the ring stop that they serve, with the top's two
# chains. Each bank's scan chain enters and leaves in the channel west of its column.
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set columns $::env(TOP_BANK_COLUMNS)
set pitch [expr {$bank_width + $::env(TOP_COLUMN_CHANNEL)}]
set west_edge [expr {$core_x + $::env(TOP_WEST_STRIP)}]
set trunk [expr {$west_edge + $columns / 2 * $pitch - $::env(TOP_COLUMN_CHANNEL) / 2.0}]
set_io_pin_constraint -region bottom:[span [expr {$trunk - 2}] [expr {$trunk + 2}]] \
  -pin_names {clk rst_n scan_en} -group -order

set scan_west [concat ring_clk ring_rst_n scan_in\[8\] scan_out\[8\] scan_in\[9\] scan_out\[9\]]
for {set column 0} {$column < $columns} {incr column} {
  set names {}
  foreach bank [list [expr {2 * ($columns - 1 - $column)}] [expr {2 * ($columns - 1 - $column) + 1}]] {
    lappend names "scan_in\[$bank\]" "scan_out\[$bank\]"
  }
  if {$column == 0} {
    set_io_pin_constraint -region bottom:[span [expr {$core_x + 2}] [expr {$west_edge - 2}]] \
      -pin_names [concat $scan_west $names] -group -order
  } else {
    set channel [expr {$west_edge + $column * $pitch - $::env(TOP_COLUMN_CHANNEL) / 2.0}]
    if {$column == $columns / 2} {
      set channel [expr {$channel - 4}]
    }
    set_io_pin_constraint -region bottom:[span [expr {$channel - 2}] [expr {$channel + 2}]] \
      -pin_names $names -group -order
  }
}
