# Placement keep-out over the SRAM row, its pin channels and its halo
#
# The channels hold no rows, but the global placer would still park cells in
# them and leave the detailed placer to move them 80 um down. This follows the
# macro placer, which would count the keep-out against the SRAMs' room.

set block [ord::get_db_block]
set core [$block getCoreArea]
set row_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin])}]
  }
}
set halo [expr {round($::env(MACRO_ROWS_HALO_Y) * [$block getDbUnitsPerMicron])}]
odb::dbBlockage_create $block [$core xMin] [expr {$row_bottom - $halo}] [$core xMax] [$core yMax]
