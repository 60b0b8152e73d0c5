# After the floorplan: the top's track phase, then scan flops in place of the plain ones
set bank_flow [file dirname [info script]]
source $bank_flow/../common/tracks.tcl
source $bank_flow/scan_replace.tcl
