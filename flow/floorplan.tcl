# Heron-DIR floorplan

source [file join [file dirname [info script]] settings.tcl]

# Read the synthesized netlist
read_verilog $::env(STAGE_IN)
link_design heron_dir
set block [ord::get_db_block]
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

# Report the outline that this netlist would give
# The core is sized from the synthesized cells and the macros at 53% and drawn at 1.6 to 1. The margin around the core
# keeps the same ratio, so the die is 1.6 to 1 as well.
set utilization 0.53
set aspect 1.6
set site_width 0.054
set row_height 0.27
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set derived_width [expr {round(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set derived_height [expr {round($derived_width / $aspect / $row_height) * $row_height}]
puts [format "Outline: this netlist gives a core of %.3f x %.3f um" $derived_width $derived_height]

# Keep the frozen outline
# The outline was fixed at RTL freeze from 7,012.8 um2 of cells and 13,352.6 um2 of macros, and stays while the
# netlist changes. The floorplan check holds the utilization to 53% within a point.
set core_width 247.968
set core_height 154.980
set margin_y [expr {4 * $row_height}]
set margin_x [expr {round($margin_y * $aspect / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "Outline: cells %.1f um2 + macros %.1f um2 = %.1f um2, over %.2f gives a core of %.1f um2" \
  $cell_area $macro_area [expr {$cell_area + $macro_area}] $utilization $core_area]
puts [format "Outline: core %.3f x %.3f um at %.3f to 1, die %.3f x %.3f um at %.3f to 1" \
  $core_width $core_height [expr {$core_width / $core_height}] $die_width $die_height [expr {$die_width / $die_height}]]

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

# Size the bands around the columns
# Each pair of data columns shares one channel, and the metadata column has its own on its west side. The columns end
# flush with the east edge, because an east band narrower than about 14 um would get no taps. The fabric logic takes
# the south-east corner instead, and all spare width goes to the west band.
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
set stack_height [expr {2 * $line_height + $street}]
set south_band [expr {floor(($core_height - $stack_height) / 2 / $row_height) * $row_height}]
set north_band [expr {$core_height - $stack_height - $south_band}]
puts [format "Bands: west %.2f um, columns %.2f um; south %.2f um, columns %.2f um, north %.2f um" \
  $west_band $columns_width $south_band $stack_height $north_band]

# Refuse a west band too narrow for taps
# Rows between the context macro and the metadata macro need about 14 um to get taps.
if {$west_band + $channel - $context_width - 4 * $halo < 14.0} {
  error [format "West band of %.2f um is too narrow: the column arrangement must be redesigned" $west_band]
}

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

# Place the read-context macro
# It sits in the north-west corner, pins facing east towards the intake, so the west edge below it stays free for rr_
# pins. It is set one site below the top edge, because place_macro moves a macro up by as much as half a track to put
# its pins on tracks.
place_macro -macro_name [$context_macro getName] \
  -location [list $core_x [expr {$core_y + $core_height - $context_height - $site_width}]] -orientation MY

# Place the snoop-queue macro
# It sits in the north-east corner under the snoop pins, pins facing west towards the pending-line CAM, and one site
# below the top edge like the context macro.
place_macro -macro_name [$snoop_macro getName] \
  -location [list [expr {$core_x + $core_width - $snoop_width}] [expr {$core_y + $core_height - $snoop_height - $site_width}]] \
  -orientation R0

# Fix the macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Cut rows around the macros and insert taps
# The tap cell also serves as the endcap, so the rows of about 10 um in the column channels, shorter than the tap
# spacing, still get a tap at each end.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master -halo_width_x $halo -halo_width_y $halo

# Find the ports of one group
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Copy the pins of a reference floorplan
# Each signal pin gets the reference's layer, shape and place, so that a grade built from another netlist keeps the
# abstract of the released grade.
proc copy_pins {def_file} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set handle [open $def_file]
  set in_pins 0
  set copied 0
  set name ""
  set boxes {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units] && $units != [$block getDbUnitsPerMicron]} {
      error "Pins: $def_file has $units units a micron, the block [$block getDbUnitsPerMicron]"
    }
    if {[regexp {^PINS } $line]} {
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
        error "Pins: $name in $def_file is not one upright shape"
      }
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "Pins: $name of $def_file is not a port of this netlist"
      }
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
      lassign [lindex $boxes 0] layer x0 y0 x1 y1
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] \
        [expr {$y + $y1}]
      $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
      incr copied
    }
  }
  close $handle

  # Refuse a port that the reference does not place
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
      error "Pins: [$bterm getName] has no place in $def_file"
    }
  }
  puts "Pins: $copied pins copied from $def_file"
}

# Place the pins
# The 1.0 GHz grade derives the pin regions from the macro columns. The 1.25 GHz grade copies that grade's pins.
set pin_source [expr {[info exists ::env(PIN_SOURCE)] ? $::env(PIN_SOURCE) : ""}]
if {$pin_source ne ""} {
  copy_pins $pin_source
} else {
  # Fix the clock and reset pins
  # clk_core enters at the middle of the south edge, and rst_core_n beside it, so the tree and the reset tree start from
  # the centre of the long edge.
  set middle_x [expr {$die_width / 2}]
  place_pin -pin_name clk_core -layer $pin_layer_vertical -location [list $middle_x 0] -pin_size {0.024 0.5} \
    -force_to_die_boundary
  place_pin -pin_name rst_core_n -layer $pin_layer_vertical -location [list [expr {$middle_x + 2.0}] 0] \
    -pin_size {0.024 0.5} -force_to_die_boundary

  # Put the line data over its columns
  # Slice k of rsp_data leaves above column k and slice k of wr_data below it, each over the column and its half of the
  # channel. The east half of slice 7 on the north edge is left to the snoop ports.
  set channel_half [expr {$channel / 2}]
  for {set slice 0} {$slice < 8} {incr slice} {
    set left [dict get $column_x $slice]
    set right [expr {$left + $line_width}]
    if {$slice % 2 == 0} {
      set right [expr {$right + $channel_half}]
    } else {
      set left [expr {$left - $channel_half}]
    }
    set top_right [expr {$slice == 7 ? $left + ($right - $left) / 2 : $right}]
    set low [expr {64 * $slice}]
    set high [expr {$low + 63}]
    set rsp_pins {}
    set wr_pins {}
    for {set bit $low} {$bit <= $high} {incr bit} {
      lappend rsp_pins "rsp_data\[$bit\]"
      lappend wr_pins "wr_data\[$bit\]"
    }
    set_io_pin_constraint -pin_names $rsp_pins -region [format "top:%.3f-%.3f" $left $top_right]
    set_io_pin_constraint -pin_names $wr_pins -region [format "bottom:%.3f-%.3f" $left $right]
  }
  # The metadata bits spread 7.5 um to each side of their column, since 64 pins at two tracks need more than its width.
  set meta_left [expr {[dict get $column_x meta] - 7.5}]
  set meta_right [expr {[dict get $column_x meta] + $line_width + 7.5}]
  set_io_pin_constraint -pin_names [ports_matching {^wr_meta}] -region [format "bottom:%.3f-%.3f" $meta_left $meta_right]

  # Put the response control over the metadata column
  set_io_pin_constraint -pin_names [ports_matching {^rsp_(valid|requester|txn|dir_error|ready)}] \
    -region [format "top:%.3f-%.3f" $meta_left $meta_right]

  # Put the snoop ports over the snoop-queue macro
  set snoop_left [expr {[dict get $column_x 7] + $line_width / 2}]
  set_io_pin_constraint -pin_names [ports_matching {^(sn|sr)_}] \
    -region [format "top:%.3f-%.3f" $snoop_left [expr {$core_x + $core_width}]]

  # Put requests and grants under the west band
  set_io_pin_constraint -pin_names [ports_matching {^(rq|tg)_}] -region [format "bottom:%.3f-%.3f" $core_x $columns_x]

  # Put the rewrite control and credits under the last pair
  # The rewrite order comes from the pending-line CAM, and a grant updates the CAM and the snoop-pool count in the same
  # cycle, so the credit counter and write control belong at the east end, nearer the CAM. At the west end these paths
  # crossed the whole die and missed by up to 90 ps after placement.
  set_io_pin_constraint -pin_names [ports_matching {^(wr_(valid|by_tag|tag|addr)|wc_)}] \
    -region [format "bottom:%.3f-%.3f" [dict get $column_x 6] [expr {$core_x + $core_width}]]

  # Put the read returns on the west edge below the context macro
  set context_bottom [expr {$core_y + $core_height - $context_height - 2 * $halo}]
  set_io_pin_constraint -pin_names [ports_matching {^rr_}] -region [format "left:%.3f-%.3f" $core_y $context_bottom]

  # Put the fabric side and scan on the east edge
  # The columns end at the east edge, so these pins use the stretches beside the south band and below the snoop-queue macro.
  set_io_pin_constraint -pin_names [concat [ports_matching {^ahb_}] clk_fab rst_fab_n] \
    -region [format "right:%.3f-%.3f" $core_y [expr {$core_y + $south_band - $halo}]]
  set north_low [expr {$core_y + $south_band + $stack_height + $halo}]
  set north_high [expr {$core_y + $core_height - $snoop_height - 2 * $halo}]
  set_io_pin_constraint -pin_names [ports_matching {^scan_}] -region [format "right:%.3f-%.3f" $north_low $north_high]

  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
}

# Join the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Rails on M1 and M2 follow the rows. M5 runs over the macros as well, where it meets their M4 supply pins. M7 is used
# only to lift M6 to the M8 and M9 mesh, which carries the block's supply pins. M5 and M6 at 5.4 um and M7 and M8 at
# 10.8 um keep the static drop under 1%: at twice these pitches (M6 10.8, M7 and M8 21.6 um) the cells in the macro
# band dropped 3.4% at the workload's power.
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
