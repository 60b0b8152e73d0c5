# llc_bank constraints with every port delay cut to a tenth of the period, which the
# bank port budgets of flat timing must fail
source flow/bank/llc_bank.sdc
set tenth [expr {0.10 * $period}]
set_input_delay -clock clk -max $tenth [get_ports -filter "direction == input" {cmd_in_* ret_in_* md_req_*}]
set_output_delay -clock clk -max $tenth [get_ports -filter "direction == output" {cmd_out_* ret_out_* md_rsp_*}]
