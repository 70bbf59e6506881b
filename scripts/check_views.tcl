# Hand-off views read-back

set step $::env(VIEWS_STEP)
set views $::env(VIEWS_DIR)
set kit $::env(KIT_DIR)
set output [open $::env(VIEWS_OUT) w]
puts "Views: $step step on $views"

# Write one fact line
proc fact {args} {
  global output
  puts $output [join $args \t]
}

# Read the sample ports
# Each line holds a port, its direction and the clock that its arcs refer to.
proc sample_ports {} {
  set ports {}
  set handle [open $::env(VIEWS_PORTS)]
  while {[gets $handle line] >= 0} {
    if {[llength $line] == 3} {
      lappend ports $line
    }
  }
  close $handle
  return $ports
}

# Time the sample ports
# Input figures are the setup and hold that the data at the port must meet, counted from the clock edge at the
# block's clock pin, and output figures are the arrival after that edge. The caller removes the clock uncertainty.
proc time_ports {view} {
  foreach entry [sample_ports] {
    lassign $entry port direction clock
    foreach transition {rise fall} {
      if {$direction eq "input"} {
        foreach {check delay} {setup max hold min} {
          set ends [find_timing_paths -${transition}_from [get_ports $port] -path_delay $delay -sort_by_slack \
            -group_path_count 1 -endpoint_path_count 1]
          if {[llength $ends] == 0} {
            fact $view $port $check $transition none
            continue
          }
          set end [lindex $ends 0]
          set start [[$end path] start_path]
          set period [expr {[[$end target_clk] period] * 1e12}]
          set slack [expr {[$end slack] * 1e12}]
          set at_port [expr {[$start arrival] * 1e12}]
          set edge [expr {$check eq "setup" ? $period : 0.0}]
          set value [expr {$check eq "setup" ? $edge - $slack - $at_port : $at_port - $slack}]
          fact $view $port $check $transition [format %.3f $value] [format %.3f $slack] \
            [get_name [$end target_clk]] [get_full_name [$end pin]]
        }
      } else {
        foreach {check delay} {late max early min} {
          set ends [find_timing_paths -from [get_clocks $clock] -${transition}_to [get_ports $port] \
            -path_delay $delay -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
          if {[llength $ends] == 0} {
            fact $view $port $check $transition none
            continue
          }
          set end [lindex $ends 0]
          set start [[$end path] start_path]
          fact $view $port $check $transition [format %.3f [expr {[$end data_arrival_time] * 1e12}]] \
            [format %.3f [expr {[$end slack] * 1e12}]] $clock [get_full_name [$start pin]]
        }
      }
    }
  }
}

# Read back the abstract
# VIEWS_LEF names another abstract to read in place of the folder's, such as another grade's for the pin comparison.
if {$step eq "lef"} {
  set lef [expr {[info exists ::env(VIEWS_LEF)] ? $::env(VIEWS_LEF) : "$views/heron_dir.lef"}]
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  read_lef $lef
  set master [[ord::get_db] findMaster heron_dir]
  if {$master eq "NULL"} {
    error "$lef holds no heron_dir macro"
  }
  set dbu [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
  fact size [format %.3f [expr {[$master getWidth] / $dbu}]] [format %.3f [expr {[$master getHeight] / $dbu}]] \
    [format %.0f $dbu] [$master getWidth] [$master getHeight]
  lassign [$master getOrigin] origin_x origin_y
  fact origin [expr {$origin_x / $dbu}] [expr {$origin_y / $dbu}]

  # List every pin shape
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        fact pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [[$box getTechLayer] getName] \
          [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
      }
    }
  }

  # List the obstructions
  foreach box [$master getObstructions] {
    fact obstruction [[$box getTechLayer] getName] \
      [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
  }
}

# Read back a timing model
# The liberty_port and timing_arc_sets commands list what the reader built, so no arc is taken from the text.
if {$step eq "liberty"} {
  read_liberty $::env(VIEWS_LIBERTY)
  set library [lindex [get_libs *] 0]
  set cell [lindex [get_lib_cells [get_name $library]/heron_dir] 0]
  if {$cell eq ""} {
    error "$::env(VIEWS_LIBERTY) holds no heron_dir cell"
  }
  fact library [get_name $library]
  foreach port [get_lib_pins [get_name $library]/heron_dir/*] {
    fact port [get_name $port] [get_property $port direction]
  }

  # List the arcs by pin and role
  # The macro clock tree arcs have no related pin and are listed against the clock pin alone.
  foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    set to [get_name [$arc_set to]]
    set from_name [expr {$from eq "NULL" ? "-" : [get_name $from]}]
    fact arc $from_name $to [$arc_set role]
  }
}

# Time the netlist with its parasitics
if {$step eq "block"} {
  set tag [dict get {slow SS fast FF} $::env(VIEWS_CORNER)]
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach vt {LVT SLVT} {
      set files [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]
      if {[llength $files] != 1} {
        error "expected one $group $vt $tag library in $kit/lib/NLDM, found [llength $files]"
      }
      read_liberty [lindex $files 0]
    }
  }
  foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64} {
    read_liberty $kit/lib/NLDM/$macro.lib
  }
  read_verilog $views/heron_dir.v
  link_design heron_dir
  read_spef $views/heron_dir.spef
  read_sdc $views/heron_dir.sdc
  report_parasitic_annotation
  time_ports block

  # Time them again without the variation derate
  # This shows how much of a difference comes from the 5% derate on cells and nets.
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64} {
    set_timing_derate -cell_delay -early 1.0 [get_lib_cells $macro/$macro]
    set_timing_derate -cell_delay -late 1.0 [get_lib_cells $macro/$macro]
  }
  time_ports underated
}

# Time the model in place
# The model is placed in a wrapper with every port brought out. Clocks are propagated as in a chip, since with ideal
# clocks the reader takes the model's clock tree arcs off every arc. Inputs switch at the clock edge, outputs see
# the constraints' pin load, and no uncertainty or derate is set.
if {$step eq "model"} {
  read_liberty $::env(VIEWS_LIBERTY)
  read_verilog $::env(VIEWS_WRAPPER)
  link_design heron_dir_wrapper
  foreach {clock period} $::env(VIEWS_CLOCKS) {
    create_clock -name $clock -period $period [get_ports $clock]
  }
  set_propagated_clock [all_clocks]
  set_load $::env(VIEWS_LOAD) [all_outputs]
  foreach entry [sample_ports] {
    lassign $entry port direction clock
    if {$direction eq "input"} {
      set_input_delay 0 -clock $clock [get_ports $port]
    } else {
      set_output_delay 0 -clock $clock [get_ports $port]
    }
  }
  time_ports model
}

close $output
puts "Views: $step step done"
