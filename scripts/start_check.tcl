# Heron-DIR ECO start-cell check

# Read the database alone
read_db $::env(STAGE_IN)
source [file join [file dirname [info script]] .. flow edits.tcl]

# Check the ECO'd database against the start cells that the ECO stage listed
puts "Start cells: checking $::env(STAGE_IN) against $::env(START_CELLS)"
check_start_cells $::env(START_CELLS)
