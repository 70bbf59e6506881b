# Heron-DIR ECO stage procedures

# The calling stage sets eco_tag (ECO1 or ECO2), which prefixes its messages and report names.

# Give the worst slack of a check at one corner
proc slack_at {delay corner} {
  set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
  set worst 1e9
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Report the timing of one side of the ECO
proc report_side {label} {
  puts [format "%s %s: setup SS %.1f ps, hold FF %.1f ps, hold SS %.1f ps" $::eco_tag $label \
    [slack_at max slow] [slack_at min fast] [slack_at min slow]]
  report_tns -max -digits 1
  report_tns -min -digits 1
}

# Give the driver of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Route the nets whose pins changed
# The nets whose pins changed lose their wires, and the router joins the new cells to the existing wiring.
proc reroute_changed {before label} {
  set changed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr changed
    }
  }
  set stem 6_[string tolower $::eco_tag]_$label
  puts "$::eco_tag: $changed nets to route in the $label"
  global_route -end_incremental -congestion_report_file $::results/${stem}_congestion.rpt
  detailed_route -output_drc $::results/${stem}_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  return $changed
}

# Index the registers by their RTL names
# Synthesis names a register after its RTL signal with a suffix for its kind, and the layout escapes the brackets.
# Spare flops have no RTL name and are passed over.
proc index_registers {} {
  set ::registers [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential] && ![is_spare $inst]} {
      set plain [string map {\\ ""} [$inst getName]]
      regsub {\$.*$} $plain "" plain
      dict set ::registers $plain $inst
    }
  }
}
proc register {name} {
  if {![dict exists $::registers $name]} {
    error "$::eco_tag: no register $name in the routed database"
  }
  return [dict get $::registers $name]
}
proc register_qn {name} {
  return [[[register $name] findITerm QN] getNet]
}

# Read the cells of a patch netlist as master, name and pin-to-net pairs
proc read_patch_cells {patch_text} {
  set patch_cells {}
  foreach {match master name connections} [regexp -all -inline \
      {\n\s*([A-Za-z]\w*)\s+(\\\S+|[\w$]+)\s*\(([^;]*?)\);} $patch_text] {
    if {$master in {module input output wire assign}} {
      continue
    }
    set pins [dict create]
    foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $connections] {
      dict set pins $pin [string trimleft $net \\]
    }
    lappend patch_cells [list $master [string trimleft $name \\] $pins]
  }
  return $patch_cells
}

# Give the clock nets of the port registers
# A register that a data port reaches without another register between is a port register. It is left in
# ::port_registers by instance name.
proc port_register_leaves {} {
  set ::port_registers [dict create]
  foreach port [all_inputs -no_clocks] {
    if {![regexp {^(rst_|scan_)} [get_full_name $port]]} {
      foreach pin [get_fanout -from $port -endpoints_only] {
        if {![get_property $pin is_port]} {
          dict set ::port_registers [get_full_name [$pin instance]] 1
        }
      }
    }
  }
  foreach port [all_outputs] {
    if {![regexp {^scan_} [get_full_name $port]]} {
      foreach pin [get_fanin -to $port -startpoints_only] {
        if {![get_property $pin is_port]} {
          dict set ::port_registers [get_full_name [$pin instance]] 1
        }
      }
    }
  }
  set port_leaves [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::port_registers [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      set clock [[$inst findITerm CLK] getNet]
      if {$clock ne "NULL"} {
        dict set port_leaves [$clock getName] 1
      }
    }
  }
  return $port_leaves
}

# Give the candidate nearest to a cell
proc nearest {inst candidates} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e18
  foreach candidate $candidates {
    lassign [$candidate getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

# Trace a chain from its scan input
# A link may pass through buffers and inverters that repair put on it, and a flop's QN also feeds its logic, so each
# link is searched breadth first for the next scan input.
proc next_scan_input {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        if {$pin eq "SI"} {
          return $iterm
        }
        if {$pin eq "A" && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  return ""
}
proc chain_flops {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {[set scan_input [next_scan_input $net]] ne ""} {
    set inst [$scan_input getInst]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  return $flops
}

# Give a clock pin's arrival midway between its early and late value
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {[regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}
