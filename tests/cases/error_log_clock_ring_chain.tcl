# Bad input of the error log clock check: the first new flop leaves its chain and is put
# into the ring_clk chain between two ring stop flops.

set flop [lindex $new_flops 0]
set si [$flop findITerm SI]
set qn [$flop findITerm QN]
foreach load [[$qn getNet] getITerms] {
  if {[[$load getMTerm] getName] eq "SI"} {
    $load disconnect
    $load connect [$si getNet]
  }
}
foreach inst [$block getInsts] {
  if {![string match u_ring_stop.* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  set ring_net [[$inst findITerm QN] getNet]
  foreach load [$ring_net getITerms] {
    if {[[$load getMTerm] getName] eq "SI"} {
      set ring_load $load
    }
  }
  if {[info exists ring_load]} break
}
$si disconnect
$si connect $ring_net
$ring_load disconnect
$ring_load connect [$qn getNet]
