# Bank array and top SRAMs of llc_slice

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "macro_place: no instance of $master_name"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] placed_x placed_y
  puts [format "macro_place: %s (%s) at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($placed_x) / $dbu}] [expr {double($placed_y) / $dbu}] [$inst getOrient]]
}

# Banks
# Bank b sits in column C - 1 - (b >> 1), even banks in the north row (R0) and odd banks in
# the south row (MX), so both logic strips face the middle channel and the borrowable
# high-numbered banks sit next to the prefetcher in the west strip.
set banks [instances_of llc_bank]
set columns $::env(TOP_BANK_COLUMNS)
if {[llength $banks] != 2 * $columns} {
  error "macro_place: [llength $banks] banks for $columns columns of two rows"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set bank_at {}
foreach bank $banks {
  if {![regexp {(\d+)\D*$} [$bank getName] -> index]} {
    error "macro_place: no bank number in [$bank getName]"
  }
  if {[dict exists $bank_at $index] || $index >= 2 * $columns} {
    error "macro_place: bank number $index of [$bank getName] is repeated or out of range"
  }
  dict set bank_at $index $bank
}

# place_macro snaps each bank onto the track grid, which could widen a channel past its
# limit. Each column starts from the one west of it as placed, and steps west by one
# manufacturing grid until its channel is no wider than asked.
set grid [expr {double([[ord::get_db_tech] getManufacturingGrid]) / $dbu}]
set channel $::env(TOP_COLUMN_CHANNEL)
set x [expr {$core_x + $::env(TOP_WEST_STRIP)}]
for {set column 0} {$column < $columns} {incr column} {
  set north [dict get $bank_at [expr {2 * ($columns - 1 - $column)}]]
  set south [dict get $bank_at [expr {2 * ($columns - 1 - $column) + 1}]]
  set target $x
  for {set step 0} {$step < 200} {incr step} {
    # place_macro refuses to move a FIRM instance.
    if {$step > 0} {
      $north setPlacementStatus PLACED
      $south setPlacementStatus PLACED
    }
    place $north $target [expr {$core_top - $bank_height}] R0
    place $south $target $core_y MX
    set north_x [expr {double([lindex [$north getLocation] 0]) / $dbu}]
    set south_x [expr {double([lindex [$south getLocation] 0]) / $dbu}]
    if {$column == 0 || max($north_x, $south_x) <= $x + 1e-6} break
    set target [expr {$target - $grid}]
  }
  if {$column > 0 && max($north_x, $south_x) > $x + 1e-6} {
    error "macro_place: column $column does not fit its channel"
  }
  set x [expr {min($north_x, $south_x) + $bank_width + $channel}]
}

# Top SRAMs
# They stand at the west edge of the west strip, pins facing east into the strip's logic,
# outside the band in which the column 0 banks take their chains on the west edge, so that
# band keeps its M4 access from the input registers. The hint table and the training window,
# which the training path reads one after the other, go north of the band, the two
# samplers south of it.
set pin_reach 0
foreach mterm [$bank_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box xMin] == 0} {
        set pin_reach [expr {max($pin_reach, double([$box yMax]) / $dbu)}]
      }
    }
  }
}
set sram_gap 2.0
set sram_x [expr {$core_x + $sram_gap}]

set window [instances_of fakeram_256x64]
set hints [instances_of fakeram7_128x64]
set samplers [instances_of fakeram7_64x28]

set y [expr {$core_top - $bank_height + $pin_reach + $sram_gap}]
foreach sram [list {*}$hints {*}$window] {
  place $sram $sram_x $y MY
  set y [expr {$y + double([[$sram getMaster] getHeight]) / $dbu + $sram_gap}]
}

# Each sampler is centred half-way between a VDD and a VSS bump of the west bump column, one
# bump pitch apart, so that it draws on its own straps of both nets. In run top-route-3 the two
# stood together next to a VDD bump and 20 to 34 um from the nearest VSS bump, and the
# floorplan's drop analysis read 2.39% on VSS there against the top's 2% share.
set bump_pitch $::env(TOP_BUMP_PITCH)
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set bump_y0 [expr {fmod($die_height, $bump_pitch) / 2}]
set y_limit [expr {$core_y + $bank_height - $pin_reach - $sram_gap}]
set half_row [expr {floor(($y_limit - $bump_y0) / $bump_pitch - 0.5)}]
foreach sram $samplers {
  set height [expr {double([[$sram getMaster] getHeight]) / $dbu}]
  while {$bump_y0 + ($half_row + 0.5) * $bump_pitch + $height / 2 > $y_limit} {
    set half_row [expr {$half_row - 1}]
  }
  set y [expr {$bump_y0 + ($half_row + 0.5) * $bump_pitch - $height / 2}]
  if {$y < $core_y} {
    error "macro_place: no room for [$sram getName] between bump rows below the band"
  }
  place $sram $sram_x $y MY
  set half_row [expr {$half_row - 1}]
}
