# After the floorplan: track phases, then scan flops in place of the plain ones
set top_flow [file dirname [info script]]
source $top_flow/../common/tracks.tcl
source $top_flow/../bank/scan_replace.tcl
