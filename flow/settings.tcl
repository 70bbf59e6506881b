# Heron-DIR layout settings

set kit $::env(KIT_DIR)
set_thread_count $::env(NUM_THREADS)

# Read physical views or the last checkpoint
# A checkpoint already holds the technology and every master, so the views are read only for a netlist.
set macro_masters {fakeram_256x64 fakeram7_256x32 fakeram7_128x64}
if {[file extension $::env(STAGE_IN)] eq ".odb"} {
  read_db $::env(STAGE_IN)
} else {
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $kit/lef/$macro.lef
  }
}

# Read timing views
# Every stage is timed at the slow corner. A stage that also checks hold at the fast corner sets corners to {slow fast}
# before it sources this file.
if {![info exists corners]} {
  set corners {slow}
}
set corner_tag [dict create slow SS fast FF]
set cell_groups {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
  SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set lib_files {}
  foreach vt {LVT SLVT} {
    foreach group $cell_groups {
      lappend lib_files $kit/lib/NLDM/asap7sc7p5t_[format $group $vt [dict get $corner_tag $corner]]
    }
  }

  # The macros have a typical view only, so both corners read the same file.
  foreach macro $macro_masters {
    lappend lib_files $kit/lib/NLDM/$macro.lib
  }

  foreach lib_file $lib_files {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $lib_file
    } else {
      read_liberty $lib_file
    }
  }
}

# Bar cells from repairs
# Sub-unit drives and DFFHQx4, which has no scan twin, are barred as in synthesis. SLVT is held to 28% of the cells, so
# the 1.0 GHz grade adds none, and the 1.25 GHz grade lets the repairs use it on the paths that miss.
set grade $::env(GRADE)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
if {$grade eq "heron_dir"} {
  set_dont_use {*_ASAP7_75t_SL}
}

# Name the fixed cells
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set scan_twins [dict create DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L \
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L]

# Name the fillers
# A filler must match the threshold voltage of the cells beside it, so the 1.25 GHz grade, which uses SLVT, fills with
# both flavours.
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
if {$grade ne "heron_dir"} {
  lappend fillers FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# Set layer limits
# Signals stay on M1 to M7, and M8 and M9 carry only the supply mesh.
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Set wire parasitics
source $kit/setRC.tcl

# Give M8 and M9 a resistance
# The kit leaves the two top layers without one, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Name the timing inputs
set repo [file normalize [file join [file dirname [info script]] ..]]
set func_sdc $repo/constraints/$grade.func.sdc
