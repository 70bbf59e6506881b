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
