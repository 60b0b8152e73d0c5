# Input port buffers beside their pins

# Timing-driven placement pulls each input buffer toward its loads, so the wire
# from the pin became part of the bank's input capacitance and changed from run
# to run (one pin read 1.2 fF in one run and 29 fF in the next). We move every
# input buffer to the core edge beside its pin before repair, and the detailed
# placement that follows gives it a legal site.

set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0

foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set buffer [[lindex [$net getITerms] 0] getInst]
  set master [$buffer getMaster]
  if {![$master isCore] || [$buffer isFixed]} continue
  if {![string match input* [$buffer getName]]} continue

  set pin [$bterm getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr moved
}

# The stock port buffering names its buffers input1, input2 and so on. Should that
# change, nothing would move and the pin loads would drift again unnoticed.
if {$moved == 0} {
  utl::error FLW 80 "port_buffers: no input buffer found at any input port"
}
puts "port_buffers: $moved input buffers placed beside their pins"
