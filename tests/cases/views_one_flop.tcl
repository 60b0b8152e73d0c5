# Views of views_one_flop at SS, for the views check (Makefile, ci-views)
# VIEWS_FALSE_SETUP=1 adds a setup false path on se, as the bank's flow constraints have
# on scan_en; the view then has no setup check on se.
set lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_verilog [file join [file dirname [info script]] views_one_flop.v]
link_design views_one_flop
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 100 -clock clk [get_ports {d rst se}]
# rst is an asynchronous reset: a bound and no hold check
set_max_delay -ignore_clock_latency -from [get_ports rst] 1000
set_false_path -hold -from [get_ports rst]
if {$::env(VIEWS_FALSE_SETUP)} {
  set_false_path -setup -from [get_ports se]
}
write_timing_model -library_name views_one_flop -cell_name views_one_flop $::env(VIEWS_OUT)
