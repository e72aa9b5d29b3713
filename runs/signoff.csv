name,figure,value
llc_bank,bench_activity_end_ns,3841.8
llc_bank,bench_activity_start_ns,955
llc_bank,bench_cycles,4129
llc_bank,bench_read_hit_latency_cycles,12
llc_bank,bench_read_line_interval_cycles,2
llc_bank,cell_area_um2,3257.13
llc_bank,core_area_um2,30321.7
llc_bank,die_area_um2,30412.2
llc_bank,excepted_endpoints,0
llc_bank,exceptions,4
llc_bank,hold_slack_ns,0.007204
llc_bank,period_ns,0.94
llc_bank,power_mw,59.7133
llc_bank,setup_slack_ns,0.005205
llc_bank,synth_cells,15727
llc_bank,timed_endpoints,14044
llc_bank,wire_length_um,401614
llc_slice,bench_activity_end_ns,3841.8
llc_slice,bench_activity_start_ns,955
llc_slice,bench_cycles,4129
llc_slice,bench_read_hit_latency_cycles,12
llc_slice,bench_read_line_interval_cycles,2
llc_slice,cell_area_um2,6659.2
llc_slice,core_area_um2,285814
llc_slice,die_area_um2,285814
llc_slice,excepted_endpoints,452
llc_slice,exceptions,9
llc_slice,hold_slack_ns,0.003573
llc_slice,max_delays_ns,0.94
llc_slice,period_ns,0.94
llc_slice,power_mw,491.47
llc_slice,setup_slack_ns,0.011879
llc_slice,synth_cells,20316
llc_slice,timed_endpoints,33198
llc_slice,wire_length_um,1.10736e+06
