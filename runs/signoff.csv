name,figure,value
heron_dir,bench_credit_to_write_cycles,4
heron_dir,bench_lines_per_kcycle,1000
heron_dir,bench_return_to_response_cycles,4
heron_dir,bench_waiting_line_wait_full_rate_cycles,548
heron_dir,bench_waiting_line_wait_peak_rate_cycles,286
heron_dir,cell_area_um2,9528.28
heron_dir,core_area_um2,38430.1
heron_dir,die_area_um2,39508.8
heron_dir,excepted_endpoints,810
heron_dir,exceptions,15
heron_dir,hold_slack_ns,0.003649
heron_dir,max_delays_ns,1
heron_dir,period_ns,1
heron_dir,power_mw,115.164
heron_dir,setup_slack_ns,0.057916
heron_dir,synth_cells,45538
heron_dir,timed_endpoints,56397
heron_dir,wire_length_um,652254
heron_dir_1250,bench_credit_to_write_cycles,4
heron_dir_1250,bench_lines_per_kcycle,1000
heron_dir_1250,bench_return_to_response_cycles,4
heron_dir_1250,bench_waiting_line_wait_full_rate_cycles,625
heron_dir_1250,bench_waiting_line_wait_peak_rate_cycles,322
heron_dir_1250,cell_area_um2,9599.01
heron_dir_1250,core_area_um2,38430.1
heron_dir_1250,die_area_um2,39508.8
heron_dir_1250,excepted_endpoints,808
heron_dir_1250,exceptions,15
heron_dir_1250,hold_slack_ns,0.004622
heron_dir_1250,line_rate_gb_per_s,80
heron_dir_1250,max_delays_ns,1
heron_dir_1250,period_ns,0.8
heron_dir_1250,power_mw,143.447
heron_dir_1250,setup_slack_ns,0.049282
heron_dir_1250,synth_cells,45797
heron_dir_1250,timed_endpoints,56396
heron_dir_1250,wire_length_um,679530
heron_dir_1250_eco1,bench_credit_to_write_cycles,4
heron_dir_1250_eco1,bench_lines_per_kcycle,1000
heron_dir_1250_eco1,bench_return_to_response_cycles,4
heron_dir_1250_eco1,bench_waiting_line_wait_full_rate_cycles,625
heron_dir_1250_eco1,bench_waiting_line_wait_peak_rate_cycles,322
heron_dir_1250_eco1,cell_area_um2,9657.84
heron_dir_1250_eco1,core_area_um2,38430.1
heron_dir_1250_eco1,die_area_um2,39508.8
heron_dir_1250_eco1,excepted_endpoints,990
heron_dir_1250_eco1,exceptions,15
heron_dir_1250_eco1,hold_slack_ns,0.003399
heron_dir_1250_eco1,line_rate_gb_per_s,80
heron_dir_1250_eco1,max_delays_ns,1
heron_dir_1250_eco1,period_ns,0.8
heron_dir_1250_eco1,power_mw,143.817
heron_dir_1250_eco1,setup_slack_ns,0.049253
heron_dir_1250_eco1,synth_cells,46005
heron_dir_1250_eco1,timed_endpoints,56751
heron_dir_1250_eco1,wire_length_um,698670
heron_dir_1250_eco2,bench_credit_to_write_cycles,4
heron_dir_1250_eco2,bench_lines_per_kcycle,1000
heron_dir_1250_eco2,bench_return_to_response_cycles,4
heron_dir_1250_eco2,bench_waiting_line_wait_full_rate_cycles,636
heron_dir_1250_eco2,bench_waiting_line_wait_peak_rate_cycles,291
heron_dir_1250_eco2,cell_area_um2,9657.84
heron_dir_1250_eco2,core_area_um2,38430.1
heron_dir_1250_eco2,die_area_um2,39508.8
heron_dir_1250_eco2,excepted_endpoints,998
heron_dir_1250_eco2,exceptions,15
heron_dir_1250_eco2,hold_slack_ns,0.003376
heron_dir_1250_eco2,line_rate_gb_per_s,80
heron_dir_1250_eco2,max_delays_ns,1
heron_dir_1250_eco2,period_ns,0.8
heron_dir_1250_eco2,power_mw,143.789
heron_dir_1250_eco2,setup_slack_ns,0.045711
heron_dir_1250_eco2,synth_cells,45593
heron_dir_1250_eco2,timed_endpoints,56757
heron_dir_1250_eco2,wire_length_um,699858
heron_dir_compact,bench_credit_to_write_cycles,4
heron_dir_compact,bench_lines_per_kcycle,1000
heron_dir_compact,bench_return_to_response_cycles,4
heron_dir_compact,bench_waiting_line_wait_full_rate_cycles,548
heron_dir_compact,bench_waiting_line_wait_peak_rate_cycles,286
heron_dir_compact,cell_area_um2,9608.74
heron_dir_compact,core_area_um2,32538.4
heron_dir_compact,die_area_um2,33534.9
heron_dir_compact,excepted_endpoints,988
heron_dir_compact,exceptions,15
heron_dir_compact,hold_slack_ns,0.003819
heron_dir_compact,max_delays_ns,1
heron_dir_compact,period_ns,1
heron_dir_compact,power_mw,114.813
heron_dir_compact,setup_slack_ns,0.060148
heron_dir_compact,synth_cells,45571
heron_dir_compact,timed_endpoints,56752
heron_dir_compact,wire_length_um,651929
heron_dir_eco1,bench_credit_to_write_cycles,4
heron_dir_eco1,bench_lines_per_kcycle,1000
heron_dir_eco1,bench_return_to_response_cycles,4
heron_dir_eco1,bench_waiting_line_wait_full_rate_cycles,548
heron_dir_eco1,bench_waiting_line_wait_peak_rate_cycles,286
heron_dir_eco1,cell_area_um2,9587.46
heron_dir_eco1,core_area_um2,38430.1
heron_dir_eco1,die_area_um2,39508.8
heron_dir_eco1,excepted_endpoints,992
heron_dir_eco1,exceptions,15
heron_dir_eco1,hold_slack_ns,0.003225
heron_dir_eco1,max_delays_ns,1
heron_dir_eco1,period_ns,1
heron_dir_eco1,power_mw,115.454
heron_dir_eco1,setup_slack_ns,0.057982
heron_dir_eco1,synth_cells,45824
heron_dir_eco1,timed_endpoints,56752
heron_dir_eco1,wire_length_um,670844
heron_dir_eco2,bench_credit_to_write_cycles,4
heron_dir_eco2,bench_lines_per_kcycle,1000
heron_dir_eco2,bench_return_to_response_cycles,4
heron_dir_eco2,bench_waiting_line_wait_full_rate_cycles,548
heron_dir_eco2,bench_waiting_line_wait_peak_rate_cycles,286
heron_dir_eco2,cell_area_um2,9587.46
heron_dir_eco2,core_area_um2,38430.1
heron_dir_eco2,die_area_um2,39508.8
heron_dir_eco2,excepted_endpoints,1000
heron_dir_eco2,exceptions,15
heron_dir_eco2,hold_slack_ns,0.003173
heron_dir_eco2,max_delays_ns,1
heron_dir_eco2,period_ns,1
heron_dir_eco2,power_mw,115.436
heron_dir_eco2,setup_slack_ns,0.039712
heron_dir_eco2,synth_cells,45571
heron_dir_eco2,timed_endpoints,56758
heron_dir_eco2,wire_length_um,672094
