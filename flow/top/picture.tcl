# Rectangles of the placed llc_slice by kind, for picture.py
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

proc box_line {kind box} {
  return "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

puts $out [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set kind [expr {[$master getName] eq "llc_bank" ? "bank" : "sram"}]
  } elseif {[$master isEndCap] || [string match TAPCELL* [$master getName]]} {
    continue
  } else {
    set kind cell
  }
  puts $out [box_line $kind [$inst getBBox]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out [box_line pin $box]
    }
  }
}
close $out
