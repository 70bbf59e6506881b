# Heron-DIR eco1 patch synthesis

set kit $::env(KIT_DIR)
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports
set_thread_count $::env(NUM_THREADS)

# Standard cells, LVT at SS, as the grade was synthesized
set lib_dir $kit/lib/NLDM
read_liberty [list \
    $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
read_lef [list $kit/lef/asap7_tech_1x_201209.lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef]
flow_source $kit/setRC.tcl

# Bar the same cells as the grade's synthesis
# The ECO stage swaps each flop for its scan twin, as the scan stage did for the grade.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Keep the registers under their names and polarity, so the ECO stage can name them as the patched RTL does.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_core_n rst_fab_n}

# Write nets between ports as assignments, since the ECO stage connects ports to existing nets.
set_port_buffer -none

# Read the patch and the new module of the patched RTL
puts "synth: reading the eco1 patch logic"
read_rtl -top log_patch {*}$::env(PATCH_FILES)

# Clock of the grade
set period [expr {$::env(PATCH_PERIOD_PS)}]
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_latency 0 [all_clocks]

# Build
synthesize -effort high
write_netlist -flat $results/eco1_patch.v
report_cell_usage > $reports/eco1_patch_cells.txt
report_design_area > $reports/eco1_patch_area.txt
report_cell_usage
