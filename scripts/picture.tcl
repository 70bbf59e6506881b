# Layout picture

# Name the inputs
set kit $::env(KIT_DIR)
set def_file $::env(RESULTS)/4_place.def
if {[info exists ::env(PICTURE_DEF)]} {
  set def_file $::env(PICTURE_DEF)
}
set png_file $::env(RESULTS)/layout.png
if {[info exists ::env(PICTURE_PNG)]} {
  set png_file $::env(PICTURE_PNG)
}
puts "Picture: $def_file -> $png_file"

# Read the views and the layout
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64} {
  read_lef $kit/lef/$macro.lef
}
read_def $def_file

# Hide the wires, rails and straps, leaving cells and macros
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}

# Save the picture, 0.15 um a pixel unless PICTURE_RESOLUTION sets another
set resolution 0.15
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
file mkdir [file dirname $png_file]
save_image -resolution $resolution {*}$options $png_file
puts "Picture: written"
