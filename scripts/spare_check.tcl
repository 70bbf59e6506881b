# Heron-DIR spare check

# Read the database alone
# The check needs no timing views, so that it also runs on a copy of the build that holds only the database.
read_db $::env(STAGE_IN)
source [file join [file dirname [info script]] .. flow spares.tcl]

# Check the spares against the place stage's list
puts "Spares: checking $::env(STAGE_IN) against $::env(SPARE_REFERENCE)"
check_spares final $::env(SPARE_REFERENCE)
