# Clock skew and insertion delay

set corners {slow fast}
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow spares.tcl]
set block [ord::get_db_block]
set report_file [file rootname $::env(STAGE_IN)]_clocks.rpt
if {[info exists ::env(CLOCK_REPORT)]} {
  set report_file $::env(CLOCK_REPORT)
}
puts "Clocks: $::env(STAGE_IN) -> $report_file"

# Read the used spares
# The list is read before the extraction, so that a list that cannot be read fails at once.
set used_list [used_spare_list]
set used [read_used_spares $used_list]

# Read the constraints with the tree in place
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# Take wires from the routing where there is any
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  puts "Clocks: extracting the routed wires"
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules -for_timing
} else {
  puts "Clocks: estimating wires from the placement"
  estimate_parasitics -placement
}

# Check that every clock has a tree
# A clock whose source net reaches a register, a clock gate or a macro with no buffer between has none.
set failed {}
set clock_names {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  lappend clock_names $name
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_name $source]] getNet]
    set direct 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        incr direct
      }
    }
    if {$direct > 0} {
      lappend failed "$name: [get_name $source] reaches $direct registers, clock gates or macros with no tree between"
    }
  }
}

# Read the rising arrival at one clock pin
# The arrival is taken midway between its early and late value, as the port budgets count it.
proc arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Sort the clock pins of each clock
# Clock gates are no sinks of the tree and are left out; macros are listed apart from the registers. Unused spare flops
# are passed over by name, because their clock pins are tied and belong to no tree. A spare that an eco2 level used is
# a sink like any other register.
set used_sinks 0
set register_pins [dict create]
set macro_pins [dict create]
foreach name $clock_names {
  dict set register_pins $name {}
  dict set macro_pins $name {}
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[regexp {^spare_g\d+_} [$inst getName]]} {
      if {![dict exists $used [$inst getName]]} {
        continue
      }
      incr used_sinks
    }
    if {[$master isBlock]} {
      dict lappend macro_pins $name $pin
    } elseif {![string match ICG* [$master getName]]} {
      dict lappend register_pins $name $pin
    }
  }
  puts "Clocks: $name has [llength [dict get $register_pins $name]] register and [llength [dict get $macro_pins $name]] macro clock pins"
}
if {$used_list ne ""} {
  puts "Clocks: $used_sinks clock pins of the [dict size $used] used spares in $used_list counted"
}

# Find the port registers
# These launch to an output or capture from an input. Clock and reset pins are left out, and so are inputs held by
# case analysis, since they time no path in the functional mode.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_name $source]
  }
}
set port_registers [dict create]
foreach port [all_inputs] {
  set name [get_name $port]
  if {$name in $clock_ports || [string match rst_* $name]} {
    continue
  }
  if {[sta::pin_case_logic_value [sta::get_port_pin $port]] ne "X"} {
    continue
  }
  foreach pin [get_fanout -from $port -endpoints_only] {
    if {[get_property $pin is_port]} {
      continue
    }
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}
foreach port [all_outputs] {
  foreach pin [get_fanin -to $port -startpoints_only] {
    if {[get_property $pin is_port]} {
      continue
    }
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}
puts "Clocks: [dict size $port_registers] registers at ports"

# Measure each clock at each corner
set lines {}
foreach name $clock_names {
  set period [get_property [get_clocks $name] period]
  set limit [expr {max(0.05 * $period, 30.0)}]
  foreach corner $corners {
    set times {}
    set at_ports {}
    foreach pin [dict get $register_pins $name] {
      set time [arrival $pin $name $corner]
      if {$time eq ""} {
        continue
      }
      lappend times $time
      if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
        lappend at_ports [list $time [get_full_name $pin]]
      }
    }
    if {[llength $times] == 0} {
      lappend failed "$name: no register has a propagated arrival at $corner"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    lappend lines [format "%-9s %-5s registers %6d  min %6.1f  max %6.1f  mean %6.1f  skew %5.1f ps" \
      $name $corner [llength $times] $earliest $latest $mean [expr {$latest - $earliest}]]

    # Compare the macros with the registers
    set macro_times {}
    foreach pin [dict get $macro_pins $name] {
      set time [arrival $pin $name $corner]
      if {$time ne ""} {
        lappend macro_times $time
      }
    }
    if {[llength $macro_times] > 0} {
      set macro_mean [expr {[tcl::mathop::+ {*}$macro_times] / [llength $macro_times]}]
      lappend lines [format "%-9s %-5s macros    %6d  min %6.1f  max %6.1f  mean %6.1f  from the register mean %+5.1f ps" \
        $name $corner [llength $macro_times] [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times] \
        $macro_mean [expr {$macro_mean - $mean}]]
    }

    # Measure the port registers around the mean
    if {[llength $at_ports] > 0} {
      set spread {}
      foreach entry $at_ports {
        lassign $entry time pin
        lappend spread [list [expr {abs($time - $mean)}] $time $pin]
      }
      set spread [lsort -real -decreasing -index 0 $spread]
      lassign [lindex $spread 0] worst worst_time worst_pin
      set over 0
      foreach entry $spread {
        if {[lindex $entry 0] > $limit} {
          incr over
        }
      }
      lappend lines [format "%-9s %-5s ports     %6d  farthest %5.1f ps from the mean (%s at %.1f), limit %.1f ps, %d over" \
        $name $corner [llength $at_ports] $worst $worst_pin $worst_time $limit $over]
    }
  }
}

# Write the report
set output [open $report_file w]
puts $output "Clock arrivals at register and macro clock pins, midway between early and late, in ps"
puts $output "Port registers are held to 5% of the period or 30 ps from the mean, whichever is larger"
foreach line $lines {
  puts $output $line
  puts "Clocks: $line"
}
foreach line $failed {
  puts $output "FAIL $line"
}
close $output

if {[llength $failed] > 0} {
  foreach line $failed {
    puts "Clocks: FAIL $line"
  }
  error "Clocks: [llength $failed] clock(s) without a tree"
}
puts "Clocks: PASS, every clock has a tree"
