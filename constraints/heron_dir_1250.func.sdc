# Heron-DIR 1.25 GHz grade, functional mode

# Core clock
create_clock -name clk_core -period 800 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Fabric clock
create_clock -name clk_fab -period 2000 [get_ports clk_fab]
set_clock_uncertainty -setup 60 [get_clocks clk_fab]
set_clock_uncertainty -hold 10 [get_clocks clk_fab]

# Hold the reset bypass off, since scan_mode is static and high only on the tester.
set_case_analysis 0 [get_ports scan_mode]
# Hold the scan multiplexers and clock gate test enables on their functional side.
set_case_analysis 0 [get_ports scan_en]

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

# West edge, read return
set read_return [get_ports {rr_valid rr_tag[*] rr_addr[*] rr_data[*] rr_meta[*]}]
set_input_delay {*}$core -max 360 $read_return
set_input_delay {*}$core -min 0 $read_return

# North edge, snoop in
set snoop_in [get_ports {sn_valid sn_addr[*] sn_id[*]}]
set_input_delay {*}$core -max 320 $snoop_in
set_input_delay {*}$core -min 0 $snoop_in
set_output_delay {*}$core -max 320 [get_ports sn_ready]
set_output_delay {*}$core -min 0 [get_ports sn_ready]

# North edge, snoop response and mesh response
set north_out [get_ports {sr_valid sr_id[*] sr_waited rsp_valid rsp_data[*] rsp_requester[*] rsp_txn[*] rsp_dir_error}]
set_output_delay {*}$core -max 320 $north_out
set_output_delay {*}$core -min 0 $north_out

# North edge, ready inputs
# These two inputs drive the enables of their output stages without a register, so after the 320 ps
# outside the block about 450 ps remain at SS for the fan-out to some 530 enables.
set mesh_ready [get_ports {rsp_ready sr_ready}]
set_input_delay {*}$core -max 320 $mesh_ready
set_input_delay {*}$core -min 0 $mesh_ready

# South edge, channel scheduler
# The scheduler's arbiter spends a credit in the cycle it decides, so 520 ps of each cycle lie outside the block.
set south_in [get_ports {wc_credit rq_valid rq_requester[*] rq_opcode[*] rq_txn[*]}]
set_input_delay {*}$core -max 520 $south_in
set_input_delay {*}$core -min 0 $south_in
set south_out [get_ports {wr_valid wr_by_tag wr_tag[*] wr_addr[*] wr_data[*] wr_meta[*] rq_ready tg_valid tg_tag[*] tg_done tg_done_tag[*] tg_done_changed}]
set_output_delay {*}$core -max 520 $south_out
set_output_delay {*}$core -min 0 $south_out

# East edge, AHB-Lite on the fabric clock
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric -max 1000 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set ahb_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric -max 1000 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# East edge, test ports
set core_test_in [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}$core -max 500 $core_test_in
set_input_delay {*}$core -min 0 $core_test_in
set_input_delay {*}$fabric -max 500 [get_ports {scan_in[16]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[16]}]
set core_test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay {*}$core -max 500 $core_test_out
set_output_delay {*}$core -min 0 $core_test_out
set_output_delay {*}$fabric -max 500 [get_ports {scan_out[16]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[16]}]

# Clock domain crossings
# Bound the fabric-to-core paths to 1 ns: the AHB request toggle enters clk_core through sync_2ff, and the
# address, write data and write flag are held stable until the acknowledge, so only their settling time matters.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
# Bound the core-to-fabric paths to 1 ns: the acknowledge toggle enters clk_fab through sync_2ff, and the read
# data is held stable until the next request.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
# Remove hold between the two asynchronous clocks, where no edge pairing exists.
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
# Remove hold between the two asynchronous clocks, where no edge pairing exists.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]

# Asynchronous resets
# Bound both reset pins to 1 ns: they assert asynchronously at the reset_sync flops and the ready gates and are
# released only through reset_sync, so they carry no input delay.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_fab_n}]
# Remove hold from the reset pins, whose release is synchronized inside the block.
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n}]
