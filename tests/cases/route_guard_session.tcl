# Bad input of the router guard (flow/common/route_guard.tcl): a routed database, a router
# report with two violations on the clock net, and a router that leaves them. The router's
# two commands are stand-ins here, so that the guard's own logic runs in seconds: the count
# stays at two after the second route, and the guard must stop with FLW-0117 after it has
# taken the named signal net's wires off. With GUARD_CLEAN=1 the count is zero and the guard
# must do nothing.

read_db $::env(GUARD_ODB)
set ::env(REPORTS_DIR) $::env(GUARD_OUT)
file copy -force $::env(GUARD_REPORT) $::env(GUARD_OUT)/5_route_drc.rpt
set ::all_args {-verbose 1}
set ::guard_routes 0
proc detailed_route_num_drvs {} {
  return [expr {$::env(GUARD_CLEAN) ? 0 : 2}]
}
proc detailed_route {args} {
  incr ::guard_routes
  set wire [[[ord::get_db_block] findNet clk] getWire]
  puts "route_guard test: router run $::guard_routes, clk wire [expr {$wire eq "NULL" ? "removed" : "kept"}]"
}
source $::env(GUARD_SCRIPT)
puts "route_guard test: the guard returned after $::guard_routes router runs"
