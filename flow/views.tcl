# Heron-DIR hand-off views

# Load one corner
# Each timing view is written in a session with only its own corner loaded, since with both loaded the fast view took
# the slow clock-to-output delays.
set corner $::env(CORNER)
set corners [list $corner]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] edits.tcl]
set views $::env(STAGE_OUT)
file mkdir $views
puts "Views: $corner corner of $::env(STAGE_IN) into $views"

# Drop the driving cells from the constraints
# A timing model counts the clock port's driving cell into every arc, which shows the integrator hold that is better
# than it is, so the views are made from a copy of the constraints without set_driving_cell.
set input [open $func_sdc]
set text [read $input]
close $input
set view_sdc $::env(RESULTS)/views_$corner.sdc
set output [open $view_sdc w]
foreach line [split $text \n] {
  if {![string match "set_driving_cell *" [string trimleft $line]]} {
    puts $output $line
  }
}
close $output

# Read the constraints with the tree in place
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# Extract the routed wires
# The kit has one set of extraction rules for every corner, so one SPEF is written, by the open extractor as in the
# repair stage, in the slow session, and the fast session reads it.
if {$corner eq "slow"} {
  extract_routes $views/heron_dir.spef $::env(RESULTS)/views_extract.def
} else {
  read_spef $views/heron_dir.spef
}

# Apply the layout tool's own model settings
# The hook makes the model time each input pin of a gate on its own, as sign-off does.
if {[info exists ::env(VIEWS_HOOK)]} {
  source $::env(VIEWS_HOOK)
}

# Write the timing model
write_timing_model -library_name heron_dir_$corner -cell_name heron_dir $views/heron_dir.$corner.lib
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the views that do not depend on the corner
if {$corner eq "slow"} {
  # Block every layer that the block uses over the whole die, so that no chip wire runs over its own wires, which
  # its timing did not see.
  write_abstract_lef -bloat_occupied_layers $views/heron_dir.lef
  write_verilog -remove_cells [list $tap_master FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L] $views/heron_dir.v
  write_sdc $views/heron_dir.sdc
  write_spare_list $views/heron_dir.spares.csv
}
puts "Views: $corner written"
