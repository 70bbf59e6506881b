# Heron-DIR synthesis

source [file join [file dirname [info script]] cells.tcl]

# SRAM macros
read_liberty [list \
    $lib_dir/fakeram_256x64.lib \
    $lib_dir/fakeram7_256x32.lib \
    $lib_dir/fakeram7_128x64.lib]

# Physical views for the wire estimate
read_lef [list \
    $kit/lef/asap7_tech_1x_201209.lef \
    $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $kit/lef/fakeram_256x64.lef \
    $kit/lef/fakeram7_256x32.lef \
    $kit/lef/fakeram7_128x64.lef]
flow_source $kit/setRC.tcl

# Read the copy of rtl/ that the build took for this run, so that the equivalence reference comes from the same text.
set rtl_files [lsort [glob $results/synth_rtl/*.sv]]
puts "synth: reading [llength $rtl_files] RTL files"
read_rtl -top heron_dir {*}$rtl_files

# Functional constraints of the grade
read_sdc -read_dir /opt/signoff constraints/$::env(GRADE).func.sdc

# Take the clocks as arriving at the registers with no tree. Port budgets count from the mean clock arrival at the
# registers, and with a modelled tree the outputs would lose its depth and the inputs, rsp_ready among them, gain it.
set_clock_latency 0 [all_clocks]

# Leave 5% of each register path beyond the sign-off derate for what placement and the clock tree lose.
set_layout_estimate -figures {derate 0.05}

# Build
puts "synth: building heron_dir for $::env(GRADE)"
synthesize -effort high -stages $results/synth_stages
write_netlist $results/1_synth.v
write_register_record $reports/synth_registers.tsv

# Reports
puts "synth: writing the netlist and reports to $results"
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_design_area > $reports/synth_area.txt
report_checks -path_count 10 > $reports/synth_paths.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_check_types > $reports/synth_electrical.txt
report_self_check > $reports/synth_self_check.txt
report_results
