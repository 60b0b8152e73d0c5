# llc_slice constraints for the func and shift modes, in ps and fF

# Sign-off sets the mode. The flow runs without one, as func with the scan ports left
# free, so that placement and repair buffer the scan enable and hold repair sees shift paths.
set mode func
set scan_free 1
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
  set scan_free 0
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
  set scan_free 0
}
if {$mode ni {func shift}} {
  error "llc_slice.sdc: unknown mode $mode"
}

# Clocks
if {$mode eq "func"} {
  set core_period 909
  set ring_period 4000
} else {
  set core_period 10000
  set ring_period 10000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The kit's SRAMs have a typical view only, so they get twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells -quiet */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells -quiet */fakeram*]

# Bank return paths in the flow
# The flow repairs hold on the bank's views, whose clock-to-output arcs at FF run about 27 ps
# later than the flat path (the bank's late derate stays in them, and the output pin carries
# the bank's own output net), and its global-route estimate read the east merge's hold 24 ps
# better than sign-off's extraction (run top-route-5: +10 ps in the flow, -13.6 ps at sign-off,
# -40.6 ps in flat timing). In the flow only, the banks' arcs take an early derate of 0.70 in
# place of the 0.95 of every other cell, about 56 ps earlier on a 225 ps arc, so that hold
# repair covers both. Apart from the return ports of banks 0 and 1, which feed the east merge,
# every bank output had 50 ps or more of flat hold slack at FF, so only the east merge takes
# buffers from it. Sign-off, flat timing and the hand-off constraints read the views as they
# are.
if {$scan_free} {
  set_timing_derate -early -cell_delay 0.70 [get_lib_cells -quiet */llc_bank]
}

# Scan ports in func
if {$mode eq "func" && !$scan_free} {
  # Scan shift is off in functional operation, so the scan enable is tied low.
  set_case_analysis 0 [get_ports scan_en]
  # With the scan enable low the chain inputs reach no register.
  set_case_analysis 0 [get_ports {scan_in[*]}]
  # The chain outputs are observed only in shift, so they are held still in func.
  set_case_analysis 0 [get_ports {scan_out[*]}]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# West port, clk
set west_inputs [get_ports -filter "direction == input" w_*]
set west_outputs [get_ports -filter "direction == output" w_*]
if {$mode eq "func"} {
  set west_budget 360
} else {
  set west_budget 4000
}
set_input_delay {*}$core_clock -max $west_budget $west_inputs
set_input_delay {*}$core_clock -min 0 $west_inputs
set_output_delay {*}$core_clock -max $west_budget $west_outputs
set_output_delay {*}$core_clock -min 0 $west_outputs

# East port, clk
set east_outputs [get_ports e_*]
if {$mode eq "func"} {
  set east_budget 450
} else {
  set east_budget 4000
}
set_output_delay {*}$core_clock -max $east_budget $east_outputs
set_output_delay {*}$core_clock -min 0 $east_outputs

# Register ring, ring_clk
set ring_inputs [get_ports ring_in_*]
set ring_outputs [get_ports ring_out_*]
if {$mode eq "func"} {
  set ring_budget 2000
} else {
  set ring_budget 4000
}
set_input_delay {*}$ring_clock -max $ring_budget $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max $ring_budget $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Scan ports in shift and in the flow: chains 0 to 8 run on clk and chain 9 on ring_clk
if {$mode eq "shift" || $scan_free} {
  set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
  set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
  set_output_delay {*}$core_clock -max 4000 $core_scan_outputs
  set_output_delay {*}$core_clock -min 0 $core_scan_outputs
  set_output_delay {*}$ring_clock -max 4000 [get_ports {scan_out[9]}]
  set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[9]}]
  set_input_delay {*}$core_clock -max 4000 $core_scan_inputs
  set_input_delay {*}$core_clock -min 0 $core_scan_inputs
  set_input_delay {*}$ring_clock -max 4000 [get_ports {scan_in[9]}]
  set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[9]}]
}
if {$scan_free} {
  # The flow times func at the core period, but scan paths only ever run at the shift
  # clock, so we bound them to the shift period, less the two 4 ns port budgets.
  set_max_delay -from [get_ports {scan_en scan_in[*]}] 6000
  set_max_delay -to [get_ports {scan_out[*]}] 6000
}

# Asynchronous resets
# Each reset pin is asserted and released asynchronously and reaches only the first stage
# of a two-flop synchronizer. It gets the port budget of its own clock's ports (rst_n the
# west ports', ring_rst_n the ring's) so that the timer starts paths there, and a bound of
# one period of that clock from the clock edge instead of a clocked check. The pin's delay
# counts from the registers' mean clock arrival, which the bound does not ignore, so the
# bound adds that arrival (its latest corner in a session with several).
proc latest_mean_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} { return 0.0 }
  return [sta::time_sta_ui [tcl::mathfunc::max {*}[dict values $means]]]
}
set_input_delay {*}$core_clock -max $west_budget [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] \
  [expr {$core_period + [latest_mean_arrival clk]}]
# An asynchronous input has no hold check.
set_false_path -hold -from [get_ports rst_n]
set_input_delay {*}$ring_clock -max $ring_budget [get_ports ring_rst_n]
set_input_delay {*}$ring_clock -min 0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] \
  [expr {$ring_period + [latest_mean_arrival ring_clk]}]
# An asynchronous input has no hold check.
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between clk and ring_clk
# The two clocks are asynchronous. Every path between them ends at the first stage of a
# two-flop synchronizer (request, acknowledge, core reset indication) or at a register that
# loads data held stable by the handshake and qualified by a synchronized request or
# acknowledge. We bound each such path to one core period, which keeps the held data ahead
# of its qualifier. The bound names the two clocks rather than the registers, because the
# flow rebuilds every flop as a scan flop, which would drop the endpoints of a list of pins.

# Ring frames to the core: the request synchronizer, the held address and write data.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $core_period
# The two clocks have no phase relation, so a crossing has no hold check.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Core to the ring stop: the acknowledge and core reset synchronizers, the held response.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $core_period
# No hold check here either, for the same reason.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
