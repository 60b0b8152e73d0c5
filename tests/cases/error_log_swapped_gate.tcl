# Bad input of the error log cone check: one copied AND2 becomes an OR2 with the same pins.

set swapped {}
foreach cell $error_log_cells {
  lassign $cell name master
  if {[regexp {^AND2x2_ASAP7_75t_(L|R|SL)$} $master -> flavor]} {
    set swapped [$block findInst $name]
    break
  }
}
if {$swapped eq {}} {
  utl::error FLW 710 "no copied AND2 gate to swap"
}
$swapped swapMaster [$db findMaster OR2x2_ASAP7_75t_$flavor]
utl::info FLW 711 "[$swapped getName] swapped from AND2 to OR2"
