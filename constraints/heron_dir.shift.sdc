# Heron-DIR scan shift mode

# Core clock at the shift rate
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Fabric clock at the shift rate
create_clock -name clk_fab -period 10000 [get_ports clk_fab]
set_clock_uncertainty -setup 60 [get_clocks clk_fab]
set_clock_uncertainty -hold 10 [get_clocks clk_fab]

# Select the raw reset pins in place of reset_sync, as the tester drives them directly in scan.
set_case_analysis 1 [get_ports scan_mode]
# Shift through the scan multiplexers, with every clock gate forced open by its test enable.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Variation on cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM macros by 10%, because their Liberty has a typical corner only.
set macros [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fab]

# Scan chains 0 to 15 on the core clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}$core -max 4000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# Scan chain 16 on the fabric clock
set_input_delay {*}$fabric -max 4000 [get_ports {scan_in[16]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$fabric -max 4000 [get_ports {scan_out[16]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[16]}]

# Static test inputs
set test_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -max 4000 $test_controls
set_input_delay {*}$core -min 0 $test_controls

# Functional ports on the core clock
set core_in [get_ports {rr_valid rr_tag[*] rr_addr[*] rr_data[*] rr_meta[*] sn_valid sn_addr[*] sn_id[*] sr_ready rsp_ready wc_credit rq_valid rq_requester[*] rq_opcode[*] rq_txn[*]}]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set core_out [get_ports {sn_ready sr_valid sr_id[*] sr_waited rsp_valid rsp_data[*] rsp_requester[*] rsp_txn[*] rsp_dir_error wr_valid wr_by_tag wr_tag[*] wr_addr[*] wr_data[*] wr_meta[*] rq_ready tg_valid tg_tag[*] tg_done tg_done_tag[*] tg_done_changed}]
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out

# Functional ports on the fabric clock
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric -max 4000 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set ahb_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric -max 4000 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# Clock domain crossings
# Bound the fabric-to-core paths to 1 ns, as in the functional mode: the AHB request toggle enters clk_core
# through sync_2ff and its address and data are held stable until the acknowledge.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
# Bound the core-to-fabric paths to 1 ns: the acknowledge toggle enters clk_fab through sync_2ff and the read
# data is held stable until the next request.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
# Remove hold between the two shift clocks, which the tester runs without a fixed phase.
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
# Remove hold between the two shift clocks, which the tester runs without a fixed phase.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]

# Resets held inactive
# The tester keeps both reset pins high while the chains shift, so the reset paths, the raw-reset AND on the ready
# outputs among them, carry no transition in this mode. Functional mode times them.
set_case_analysis 1 [get_ports {rst_core_n rst_fab_n}]
