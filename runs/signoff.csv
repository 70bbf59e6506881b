name,figure,value
heron_dir,bench_credit_to_write_cycles,4
heron_dir,bench_lines_per_kcycle,1000
heron_dir,bench_return_to_response_cycles,4
heron_dir,bench_waiting_line_wait_full_rate_cycles,548
heron_dir,bench_waiting_line_wait_peak_rate_cycles,286
heron_dir,cell_area_um2,9331.59
heron_dir,core_area_um2,38430.1
heron_dir,die_area_um2,39508.8
heron_dir,excepted_endpoints,810
heron_dir,exceptions,15
heron_dir,hold_slack_ns,0.005037
heron_dir,max_delays_ns,1
heron_dir,period_ns,1
heron_dir,power_mw,114.899
heron_dir,setup_slack_ns,0.066089
heron_dir,synth_cells,45538
heron_dir,timed_endpoints,56397
heron_dir,wire_length_um,651616
heron_dir_1250,bench_credit_to_write_cycles,4
heron_dir_1250,bench_lines_per_kcycle,1000
heron_dir_1250,bench_return_to_response_cycles,4
heron_dir_1250,bench_waiting_line_wait_full_rate_cycles,625
heron_dir_1250,bench_waiting_line_wait_peak_rate_cycles,322
heron_dir_1250,cell_area_um2,9374.42
heron_dir_1250,core_area_um2,38430.1
heron_dir_1250,die_area_um2,39508.8
heron_dir_1250,excepted_endpoints,808
heron_dir_1250,exceptions,15
heron_dir_1250,hold_slack_ns,0.002423
heron_dir_1250,line_rate_gb_per_s,80
heron_dir_1250,max_delays_ns,1
heron_dir_1250,period_ns,0.8
heron_dir_1250,power_mw,142.954
heron_dir_1250,setup_slack_ns,0.04187
heron_dir_1250,synth_cells,45797
heron_dir_1250,timed_endpoints,56396
heron_dir_1250,wire_length_um,673710
heron_dir_1250_eco1,bench_credit_to_write_cycles,4
heron_dir_1250_eco1,bench_lines_per_kcycle,1000
heron_dir_1250_eco1,bench_return_to_response_cycles,4
heron_dir_1250_eco1,bench_waiting_line_wait_full_rate_cycles,625
heron_dir_1250_eco1,bench_waiting_line_wait_peak_rate_cycles,322
heron_dir_1250_eco1,cell_area_um2,9434.91
heron_dir_1250_eco1,core_area_um2,38430.1
heron_dir_1250_eco1,die_area_um2,39508.8
heron_dir_1250_eco1,excepted_endpoints,990
heron_dir_1250_eco1,exceptions,15
heron_dir_1250_eco1,hold_slack_ns,0.002428
heron_dir_1250_eco1,line_rate_gb_per_s,80
heron_dir_1250_eco1,max_delays_ns,1
heron_dir_1250_eco1,period_ns,0.8
heron_dir_1250_eco1,power_mw,143.327
heron_dir_1250_eco1,setup_slack_ns,0.042233
heron_dir_1250_eco1,synth_cells,46005
heron_dir_1250_eco1,timed_endpoints,56751
heron_dir_1250_eco1,wire_length_um,692573
heron_dir_eco1,bench_credit_to_write_cycles,4
heron_dir_eco1,bench_lines_per_kcycle,1000
heron_dir_eco1,bench_return_to_response_cycles,4
heron_dir_eco1,bench_waiting_line_wait_full_rate_cycles,548
heron_dir_eco1,bench_waiting_line_wait_peak_rate_cycles,286
heron_dir_eco1,cell_area_um2,9391.4
heron_dir_eco1,core_area_um2,38430.1
heron_dir_eco1,die_area_um2,39508.8
heron_dir_eco1,excepted_endpoints,992
heron_dir_eco1,exceptions,15
heron_dir_eco1,hold_slack_ns,0.005048
heron_dir_eco1,max_delays_ns,1
heron_dir_eco1,period_ns,1
heron_dir_eco1,power_mw,115.204
heron_dir_eco1,setup_slack_ns,0.066025
heron_dir_eco1,synth_cells,45824
heron_dir_eco1,timed_endpoints,56752
heron_dir_eco1,wire_length_um,670647
