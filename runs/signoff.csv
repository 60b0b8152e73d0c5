name,figure,value
llc_bank,bench_cycles,4901
llc_bank,bench_lookup_latency_cycles,9
llc_bank,bench_read_gbps,70.41
llc_bank,bench_read_latency_cycles,8
llc_bank,bench_workload_end_ns,4040.5
llc_bank,bench_workload_start_ns,1173.3
llc_bank,cell_area_um2,3314.54
llc_bank,core_area_um2,29852.5
llc_bank,die_area_um2,30023.1
llc_bank,excepted_endpoints,0
llc_bank,exceptions,1
llc_bank,hold_slack_ns,0.004363
llc_bank,period_ns,0.909
llc_bank,power_mw,39.9758
llc_bank,setup_slack_ns,0.005975
llc_bank,synth_cells,18831
llc_bank,timed_endpoints,17029
llc_bank,wire_length_um,465603
llc_slice,bench_cycles,4901
llc_slice,bench_lookup_latency_cycles,9
llc_slice,bench_read_gbps,70.41
llc_slice,bench_read_latency_cycles,8
llc_slice,bench_workload_end_ns,4040.5
llc_slice,bench_workload_start_ns,1173.3
llc_slice,cell_area_um2,3469.65
llc_slice,core_area_um2,297663
llc_slice,die_area_um2,298896
llc_slice,excepted_endpoints,1022
llc_slice,exceptions,11
llc_slice,hold_slack_ns,0.00583
llc_slice,max_delays_ns,37.804
llc_slice,period_ns,0.909
llc_slice,power_mw,333.168
llc_slice,setup_slack_ns,0.00726
llc_slice,synth_cells,18030
llc_slice,timed_endpoints,37751
llc_slice,wire_length_um,434875
