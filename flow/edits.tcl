# Heron-DIR routed-design edits

# Extract the routed wires into every loaded corner
# The routes go out as DEF to the open extractor, because the layout tool's own extraction read about 8% more
# capacitance than sign-off's on the same rules, which hid up to 5 ps of hold on single endpoints at FF. With the open
# extractor the repair's hold figures matched sign-off's within 0.1 ps.
proc extract_routes {spef {def ""}} {
  set ::env(EXTRACT_DEF) [expr {$def eq "" ? "[file rootname $spef].def" : $def}]
  set ::env(EXTRACT_SPEF) $spef
  write_def $::env(EXTRACT_DEF)
  exec openroad -no_splash -no_init -threads 1 -exit [file join $::repo flow extract.tcl] >@ stdout 2>@ stderr
  foreach corner $::corners {
    if {[llength $::corners] > 1} {
      read_spef -corner $corner $spef
    } else {
      read_spef $spef
    }
  }
}

# Note the pins on each signal net
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc snapshot_nets {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set pins [$net getName] [net_pins $net]
    }
  }
  return $pins
}

# Legalize some cells with every other placed cell locked
# FIRM and FIXED cells, the spares among them, stay where they are anyway.
proc legalize_only {movable} {
  set free [dict create]
  foreach inst $movable {
    dict set free [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# List every cell with its master, place and status
proc write_cell_list {path} {
  set output [open $path w]
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    puts $output [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
  }
  close $output
}

# Check that every listed cell kept its master, place and status
proc check_start_cells {path} {
  if {![file exists $path]} {
    error "Start cells: list $path is missing"
  }
  set block [ord::get_db_block]
  set input [open $path]
  set count 0
  set changes [dict create moved {} resized {} removed {} changed {}]
  while {[gets $input line] >= 0} {
    lassign $line name master x y orientation status
    incr count
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      dict lappend changes removed $name
      continue
    }
    if {[list $x $y] ne [$inst getLocation] || $orientation ne [$inst getOrient]} {
      dict lappend changes moved $name
    }
    if {$master ne [[$inst getMaster] getName]} {
      dict lappend changes resized $name
    }
    if {$status ne [$inst getPlacementStatus]} {
      dict lappend changes changed $name
    }
  }
  close $input
  if {$count == 0} {
    error "Start cells: list $path is empty"
  }
  set counts {}
  dict for {kind names} $changes {
    lappend counts "$kind [llength $names]"
  }
  puts "Start cells: $count listed; [join $counts {, }]"
  dict for {kind names} $changes {
    foreach name [lrange $names 0 9] {
      puts "Start cells: $kind $name"
    }
  }
  if {[llength [concat {*}[dict values $changes]]] > 0} {
    error "Start cells changed"
  }
}

# Write the routed design
proc write_routed {odb results} {
  write_db $odb
  write_def $results/6_final.def
  write_verilog -remove_cells [concat [list $::tap_master] $::fillers] $results/6_final.v
}

# Report the routed timing
# Setup is reported at SS and hold at FF, with the slew and load violators.
proc report_routed {timing_report} {
  report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -digits 1 \
    > $timing_report
  report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -digits 1 \
    >> $timing_report
  report_check_types -max_slew -max_capacitance -violators
}
