# Heron-DIR routed parasitics

# Read the routed design
set kit $::env(KIT_DIR)
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64} {
  read_lef $kit/lef/$macro.lef
}
read_def $::env(EXTRACT_DEF)

# Give the cut layers their resistance
# The technology LEF gives every cut 0 ohm and the extractor reads cut resistance from the technology, so the via
# values of the kit's setRC.tcl are put there, V8's for V9 as well.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract with the kit's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)

# Clear the date line, so that two extractions of one layout give the same bytes
set input [open $::env(EXTRACT_SPEF)]
set text [read $input]
close $input
regsub -line {^\*DATE .*$} $text {*DATE ""} text
set output [open $::env(EXTRACT_SPEF) w]
puts -nonewline $output $text
close $output
