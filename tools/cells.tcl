# Heron-DIR synthesis cells and rules

set kit $::env(KIT_DIR)
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports
set_thread_count $::env(NUM_THREADS)

# Standard cells, LVT at SS
# The first library sets the units (ps, fF), so the macros, in ns and pF, are read after these.
set lib_dir $kit/lib/NLDM
read_liberty [list \
    $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]

# Bar the cells the platform bars, and DFFHQx4, which has no scan twin for the flop swap after the floorplan.
# The clock gates that the RTL instantiates stay, although ICG* is barred for new logic.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Keep every register under its RTL name and polarity, so that sign-off's register-level check and the ECO stage can
# pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_core_n rst_fab_n}
