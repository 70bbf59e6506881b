# Heron-DIR compact floorplan

source [file join [file dirname [info script]] settings.tcl]

# Read the synthesized netlist
read_verilog $::env(STAGE_IN)
link_design heron_dir
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Add up cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Draw the outline
# The derivative keeps the released width and margins, so the line-data pins keep their x positions, and takes 486
# rows of core height, which gives a die of 85% of the released area.
set site_width 0.054
set row_height 0.27
set core_width 247.968
set core_rows 486
set core_height [expr {$core_rows * $row_height}]
set margin_x [expr {32 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "Outline: cells %.1f um2 + macros %.1f um2 = %.1f um2 over a core of %.1f um2 (%.2f%%)" \
  $cell_area $macro_area [expr {$cell_area + $macro_area}] [expr {$core_width * $core_height}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "Outline: core %.3f x %.3f um at %.3f to 1, die %.3f x %.3f um (%.1f um2) at %.3f to 1" \
  $core_width $core_height [expr {$core_width / $core_height}] $die_width $die_height \
  [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $kit/openRoad/make_tracks.tcl

# Find the macros by master and path
set data_macro [dict create]
set meta_macro [dict create]
set context_macro ""
set snoop_macro ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x64" && [regexp {u_line_buffer.u_data_b(\d)_s(\d).u_ram$} $name -> bank slice]} {
    dict set data_macro $bank,$slice $inst
  } elseif {$master eq "fakeram_256x64" && [regexp {u_line_buffer.u_meta_b(\d).u_ram$} $name -> bank]} {
    dict set meta_macro $bank $inst
  } elseif {$master eq "fakeram7_256x32" && [regexp {u_intake.u_context.u_ram$} $name]} {
    set context_macro $inst
  } elseif {$master eq "fakeram7_128x64" && [regexp {u_snoop_queue.u_list.u_ram$} $name]} {
    set snoop_macro $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "Macro $name ($master) has no place in the floorplan"
  }
}
if {[dict size $data_macro] != 16 || [dict size $meta_macro] != 2 || $context_macro eq "" || $snoop_macro eq ""} {
  error "Expected 16 data, 2 metadata, 1 context and 1 snoop-queue macro"
}

# Size the columns and the west band
# The columns keep the released channels and pair gaps and end flush with the east edge, and the rest of the width is
# the west band.
set line_master [[dict get $data_macro 0,0] getMaster]
set line_width [expr {[$line_master getWidth] / double($dbu)}]
set line_height [expr {[$line_master getHeight] / double($dbu)}]
set snoop_width [expr {[[$snoop_macro getMaster] getWidth] / double($dbu)}]
set snoop_height [expr {[[$snoop_macro getMaster] getHeight] / double($dbu)}]
set context_width [expr {[[$context_macro getMaster] getWidth] / double($dbu)}]
set context_height [expr {[[$context_macro getMaster] getHeight] / double($dbu)}]
set halo 1.08
set channel [expr {224 * $site_width}]
set pair_gap [expr {20 * $site_width}]
set street [expr {16 * $row_height}]
set pair_width [expr {2 * $line_width + $channel}]
set columns_width [expr {$channel + $line_width + 4 * ($pair_gap + $pair_width)}]
set columns_width [expr {ceil($columns_width / $site_width) * $site_width}]
set west_band [expr {$core_width - $columns_width}]
if {$west_band + $channel - $context_width - 4 * $halo < 14.0} {
  error [format "West band of %.2f um is too narrow: the column arrangement must be redesigned" $west_band]
}

# Split the height between the bands
# The snoop-queue macro stays in the north-east corner over column 7, so the north band must hold it with a halo on
# each side. The south band, which holds the write port's edge registers, the grant logic and the fabric side, takes
# the whole rows that are left.
set stack_height [expr {2 * $line_height + $street}]
set north_least [expr {$snoop_height + $site_width + 2 * $halo}]
set south_band [expr {floor(($core_height - $stack_height - $north_least) / $row_height) * $row_height}]
set north_band [expr {$core_height - $stack_height - $south_band}]
puts [format "Bands: west %.2f um, columns %.2f um; south %.2f um (%d rows), columns %.2f um, north %.2f um" \
  $west_band $columns_width $south_band [expr {round($south_band / $row_height)}] $stack_height $north_band]

# Place the line-buffer columns
# Bank 0 sits above bank 1 in every column. The left macro of a pair is mirrored so that both pin edges face the channel.
set core_x $margin_x
set core_y $margin_y
set columns_x [expr {$core_x + $west_band}]
set bank_y [dict create 1 [expr {$core_y + $south_band}] 0 [expr {$core_y + $south_band + $line_height + $street}]]
set column_x [dict create]
dict set column_x meta [expr {$columns_x + $channel}]
for {set pair 0} {$pair < 4} {incr pair} {
  set pair_x [expr {$core_x + $core_width - (4 - $pair) * $pair_width - (3 - $pair) * $pair_gap}]
  dict set column_x [expr {2 * $pair}] $pair_x
  dict set column_x [expr {2 * $pair + 1}] [expr {$pair_x + $line_width + $channel}]
}
foreach bank {0 1} {
  place_macro -macro_name [[dict get $meta_macro $bank] getName] \
    -location [list [dict get $column_x meta] [dict get $bank_y $bank]] -orientation R0
  for {set slice 0} {$slice < 8} {incr slice} {
    set orientation [expr {$slice % 2 == 0 ? "MY" : "R0"}]
    place_macro -macro_name [[dict get $data_macro $bank,$slice] getName] \
      -location [list [dict get $column_x $slice] [dict get $bank_y $bank]] -orientation $orientation
  }
}

# Place the corner macros
# Both sit one site below the top edge, because place_macro moves a macro up by as much as half a track to put its pins
# on tracks. The context macro's pins face east towards the intake, and the snoop-queue macro's west towards the CAM.
place_macro -macro_name [$context_macro getName] \
  -location [list $core_x [expr {$core_y + $core_height - $context_height - $site_width}]] -orientation MY
place_macro -macro_name [$snoop_macro getName] \
  -location [list [expr {$core_x + $core_width - $snoop_width}] [expr {$core_y + $core_height - $snoop_height - $site_width}]] \
  -orientation R0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Cut rows around the macros and insert taps
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master -halo_width_x $halo -halo_width_y $halo

# Read the pins of the 1.0 GHz grade
# Each signal pin's layer, shape, offset from its edge and status are kept, with its place along the edge.
set reference_pins {}
set handle [open $::env(PIN_SOURCE)]
set in_pins 0
set name ""
set boxes {}
while {[gets $handle line] >= 0} {
  if {[regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $line -> reference_width reference_height]} {
  } elseif {[regexp {^PINS } $line]} {
    set in_pins 1
  } elseif {[regexp {^END PINS} $line]} {
    break
  } elseif {!$in_pins} {
    continue
  } elseif {[regexp {^\s*- (\S+) \+ NET} $line -> name]} {
    set boxes {}
  } elseif {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
    lappend boxes [list $layer $x0 $y0 $x1 $y1]
  } elseif {[regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> status x y orient]} {
    if {$name in {VDD VSS}} {
      continue
    }
    if {$orient ne "N" || [llength $boxes] != 1} {
      error "Pins: $name in $::env(PIN_SOURCE) is not one upright shape"
    }
    set distances [list [list left $x] [list right [expr {$reference_width - $x}]] [list bottom $y] \
      [list top [expr {$reference_height - $y}]]]
    set edge [lindex [lsort -integer -index 1 $distances] 0 0]
    lappend reference_pins [list $name $edge $x $y $status [lindex $boxes 0]]
  }
}
close $handle
if {$reference_width != round($die_width * $dbu)} {
  error "Pins: $::env(PIN_SOURCE) is $reference_width units wide, the derivative [expr {round($die_width * $dbu)}]"
}

# Draw one pin
proc draw_pin {name x y status box} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "Pins: $name of the reference is not a port of this netlist"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  lassign $box layer x0 y0 x1 y1
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] \
    [expr {$x + $x1}] [expr {$y + $y1}]
  $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
}

# Keep the north and south pins
# The width is the released one, so every pin of the long edges keeps its x, and the north pins move down with the
# top edge.
set drop [expr {$reference_height - round($die_height * $dbu)}]
set side_pins [dict create left {} right {}]
foreach pin $reference_pins {
  lassign $pin name edge x y status box
  if {$edge eq "bottom"} {
    draw_pin $name $x $y $status $box
  } elseif {$edge eq "top"} {
    draw_pin $name $x [expr {$y - $drop}] $status $box
  } else {
    dict lappend side_pins $edge $pin
  }
}

# Find the windows of the short edges
# The read returns keep the west edge below the context macro. The fabric side and scan share the east edge beside
# the south band, because the columns meet the east edge and the snoop-queue macro fills the north band's end.
set m4_grid [$block findTrackGrid [$tech findLayer $pin_layer_horizontal]]
set m4_origin [lindex [$m4_grid getGridY] 0]
set m4_pitch [expr {[lindex [$m4_grid getGridY] 1] - $m4_origin}]
set context_bottom [expr {$core_y + $core_height - $context_height - $site_width - 2 * $halo}]
set windows [dict create \
  left [list [expr {round($core_y * $dbu)}] [expr {round($context_bottom * $dbu)}]] \
  right [list [expr {round($core_y * $dbu)}] [expr {round(($core_y + $south_band - $halo) * $dbu)}]]]

# Spread the short edges' pins over their windows
# Each edge keeps the reference's order, and the pins are spread evenly and put on M4 tracks, at least two tracks
# apart.
foreach edge {left right} {
  set pins [lsort -integer -index 3 [dict get $side_pins $edge]]
  lassign [dict get $windows $edge] low high
  set count [llength $pins]
  set first [expr {$m4_origin + int(ceil(double($low - $m4_origin) / $m4_pitch)) * $m4_pitch}]
  set tracks [expr {($high - $first) / $m4_pitch}]
  if {$count < 2 || $tracks < 2 * ($count - 1)} {
    error [format "Pins: %d %s pins need %d M4 tracks, the window from %.3f to %.3f um has %d" $count $edge \
      [expr {2 * ($count - 1)}] [expr {$low / double($dbu)}] [expr {$high / double($dbu)}] $tracks]
  }
  set step [expr {double($tracks) / ($count - 1)}]
  set previous ""
  set index 0
  foreach pin $pins {
    lassign $pin name pin_edge x y status box
    set track [expr {int(floor($index * $step))}]
    if {$previous ne "" && $track - $previous < 2} {
      set track [expr {$previous + 2}]
    }
    set previous $track
    draw_pin $name $x [expr {$first + $track * $m4_pitch}] $status $box
    incr index
  }
  puts [format "Pins: %d %s pins from %.3f to %.3f um, %.2f tracks apart" $count $edge [expr {$first / double($dbu)}] \
    [expr {($first + $previous * $m4_pitch) / double($dbu)}] $step]
}

# Refuse a port that the reference does not place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    error "Pins: [$bterm getName] has no place in $::env(PIN_SOURCE)"
  }
}

# Join the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# The grid keeps the released layers, widths and pitches. Rails on M1 and M2 follow the rows, M5 also runs over the
# macros to meet their M4 supply pins, and M7 lifts M6 to the M8 and M9 mesh, which carries the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.62
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.128 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 5.4 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4 -extend_to_boundary

# Connect the layers
# The default via arrays from M6 upwards put cuts closer than the cut spacing rules allow, so those connections get an
# explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Reach the macro supply pins
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

write_db $::env(STAGE_OUT)
write_def $::env(RESULTS)/2_floorplan.def
