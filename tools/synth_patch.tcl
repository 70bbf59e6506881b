# Heron-DIR eco1 patch synthesis

source [file join [file dirname [info script]] cells.tcl]

# Physical views for the wire estimate
read_lef [list $kit/lef/asap7_tech_1x_201209.lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef]
flow_source $kit/setRC.tcl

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
