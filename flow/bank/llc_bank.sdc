# llc_bank constraints, in ps and fF

source /opt/signoff/sdc.tcl

# Mode
# Sign-off names func or shift. The flow names neither, and then times the
# functional and the scan paths together at the functional period, so that the
# scan chain gets hold repair too.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Clock clk
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 909
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Test mode
# Shift mode times scan_en and scan_in like any other input.
if {$mode eq "func"} {
  # Functional mode holds scan_en low, so every scan flop takes D and every
  # clock gate follows its enable, and holds scan_in still, so the first scan
  # flop's SI is no endpoint.
  set_case_analysis 0 [get_ports {scan_en scan_in}]
} elseif {$mode eq "flow"} {
  # The flow times scan_en for hold alone. Its setup at the functional period is no
  # path of either mode (func holds it low, shift runs at 10 ns), and the SRAM clock
  # gates, about 100 ps up their branches, missed it by 8 ps at global route, where
  # repair could do nothing about it.
  set_false_path -setup -from [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# Delays count from the mean clock arrival at the port registers. Each figure is
# the share of the period spent outside the bank.
set outside [at_mean_arrival clk]

# Line command and return chains, west in and east out
# A chain bit leaves the west neighbour's register and crosses one 12 um channel,
# so the neighbour's wire from its register to its east edge dominates the outside
# part. Each bank spends at most 40% of the cycle less uncertainty (336 ps) on
# each side, and a link between two banks then needs 2 x 336 ps plus the channel.
set chain_outside [expr {0.60 * $period}]
set chain_inputs [get_ports {cmd_in_* ret_in_*}]
set chain_outputs [get_ports {cmd_out_* ret_out_*}]
set_input_delay {*}$outside -max $chain_outside $chain_inputs
set_input_delay {*}$outside -min 0 $chain_inputs
set_output_delay {*}$outside -max $chain_outside $chain_outputs
set_output_delay {*}$outside -min 0 $chain_outputs

# Valid bits of the chains
# A chain's valid bit is the one bit that the receiver needs early: it enables the
# command and return clock gates, whose copies are clocked ahead of their flops and
# need 70 ps of setup at SS. The sender drives it straight from a register (the
# command valid through one AND with the hop count), so we split its cycle the other
# way round: 25% (227 ps) outside at the inputs, 75% outside at the outputs.
set valid_inputs [get_ports {cmd_in_valid ret_in_valid}]
set valid_outputs [get_ports {cmd_out_valid ret_out_valid}]
set_input_delay {*}$outside -max [expr {0.25 * $period}] $valid_inputs
set_output_delay {*}$outside -max [expr {0.75 * $period}] $valid_outputs

# Command write bit
# It enables the command data gates with the valid bit, so it has the same 70 ps of
# gate setup to meet. The sender drives it from its command register, which also
# selects the SRAM write, so only 10% of the link moves inward: 50% outside at the
# input, 70% at the output. At 60% the gate enables missed by 1.3 ps after routing
# (run bank-route-4), while the output had 109 ps to spare.
set write_input [get_ports cmd_in_write]
set write_output [get_ports cmd_out_write]
set_input_delay {*}$outside -max [expr {0.50 * $period}] $write_input
set_output_delay {*}$outside -max [expr {0.70 * $period}] $write_output

# Metadata request and response
# Both buses run about 400 um along the middle channel between the top's west
# strip and the bank, and the response passes the channel's OR tree. Our side is
# one register next to the south edge, so the outside gets 70% (636 ps).
set metadata_outside [expr {0.70 * $period}]
set metadata_inputs [get_ports md_req_*]
set metadata_outputs [get_ports md_rsp_*]
set_input_delay {*}$outside -max $metadata_outside $metadata_inputs
set_input_delay {*}$outside -min 0 $metadata_inputs
set_output_delay {*}$outside -max $metadata_outside $metadata_outputs
set_output_delay {*}$outside -min 0 $metadata_outputs

# Reset
# rst_n comes from a reset register of the top beside this bank's column and fans
# out to every control register here and to the 512 bits of the return register,
# so the outside gets 30% of the cycle. At 50% the routed bank missed setup by
# 33 ps on that fanout (run bank-route-3).
set reset_outside [expr {0.30 * $period}]
set_input_delay {*}$outside -max $reset_outside [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan ports
set scan_outside [expr {0.50 * $period}]
set_input_delay {*}$outside -max $scan_outside [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max $scan_outside [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
