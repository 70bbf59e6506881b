# Heron-DIR clock tree

set corners {slow fast}
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] spares.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the functional constraints
read_sdc $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Estimate clock wires on M5
# The tree runs on M4 to M7, and M5 has well under half the resistance per micron that the kit's default clock
# estimate assumes, so the default would build a tree much deeper than the routed one needs.
set_wire_rc -clock -layer M5

# Take the macro clock pins off the tree
# The tree builder puts every macro on a tree of its own, balanced apart from the registers. The pins are hung on the
# register tree below once it is built, so that each macro is clocked with the flops that launch into it.
set macro_clocks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set clock_pin [$inst findITerm clk]
    dict set macro_clocks $inst [$clock_pin getNet]
    $clock_pin disconnect
  }
}
puts "Clock: [dict size $macro_clocks] macro clock pins taken off the clock nets"

# Build the trees from the register sinks
# Buffers alone keep every leaf net in phase with the root, so that a macro pin can be joined to any of them. The
# skew bound keeps the port registers well inside the 50 ps that the port budgets allow around the mean arrival, and
# the sink slew stays under the 60 ps clock slew limit.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_L -no_inverters -max_skew 30 \
  -max_sink_slew 55
report_cts

# Tell whether an instance is a register
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

# Find the leaf nets below a clock net
# The walk passes tree buffers only and stops at clock gates, so every net it returns carries the ungated clock.
proc leaf_nets {root} {
  set leaves {}
  set frontier [list $root]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      set drives_register 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          set drives_register 1
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      if {$drives_register} {
        lappend leaves $net
      }
    }
    set frontier $next
  }
  return $leaves
}

# Find the driver of a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Give each macro a leaf of its own
# The buffer that drives the leaf nearest the macro is copied, on the same input net and beside the macro's clock pin,
# so the macro is clocked with the registers in its own channel, which launch into its inputs and capture its outputs.
# Joining the pin to that leaf itself would add the macro's pin and wire to the leaf and delay all its registers.
set leaves_of [dict create]
set macro_index 0
dict for {inst root} $macro_clocks {
  if {![dict exists $leaves_of [$root getName]]} {
    set located {}
    foreach net [leaf_nets $root] {
      set driver [driver_of $net]
      if {$driver ne "" && [[$driver getInst] findITerm A] ne "NULL"} {
        lassign [$driver getAvgXY] found x y
        lappend located [list [$driver getInst] $x $y]
      }
    }
    dict set leaves_of [$root getName] $located
  }
  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves_of [$root getName]] {
    lassign $leaf buffer x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "No leaf of [$root getName] found for macro [$inst getName]"
  }

  # Place the copy just outside the macro edge that holds the clock pin
  set box [$inst getBBox]
  set outside [expr {2 * $dbu}]
  if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
    set buffer_x [expr {[$box xMin] - $outside}]
  } else {
    set buffer_x [expr {[$box xMax] + $outside}]
  }
  set parent [[$best findITerm A] getNet]
  $clock_pin connect $parent
  set master [[$best getMaster] getName]
  insert_buffer -buffer_cell $master -load_pins [get_pins [$inst getName]/clk] \
    -location [list [expr {$buffer_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name clkbuf_macro_$macro_index -net_name clknet_macro_$macro_index
  puts [format "Clock: %s on a copy of %s (%s), %.1f um from the pin" [$inst getName] [$best getName] $master \
    [expr {$best_distance / double($dbu)}]]
  incr macro_index
}

# Report the trees before repair
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -scenes slow
report_clock_latency -scenes fast

# Move the port budgets onto the tree
# The constraints are read again so that every port delay counts from the register nearest the mean clock arrival.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup at the slow corner
report_worst_slack -max -digits 1
repair_timing -setup -setup_margin 10 -skip_last_gasp
report_worst_slack -max -digits 1

# Repair hold at both corners
# The macro inputs need about 50 ps of hold at every corner, so the buffer cap is raised above the default share. The
# 5 ps margin covers the step to extracted wires; 10 ps doubled the hold buffers, most of them on scan links. The
# kit's hold delay cells stay barred, because their output slew at the slow corner is above the 320 ps limit.
repair_timing -hold -hold_margin 5 -max_buffer_percent 40 -max_utilization 80
report_worst_slack -min -digits 1

# Legalize
detailed_placement
check_placement -verbose

# Report the trees and timing
# Setup is read at the slow corner and hold at the fast one. The latency report counts clock gate pins as sinks, so
# the skew between registers alone is left to the clock report.
estimate_parasitics -placement
set timing_report $::env(RESULTS)/5_cts_timing.rpt
report_clock_latency -scenes slow
report_clock_latency -scenes fast
report_checks -path_delay max -scenes slow -format slack_only
report_checks -path_delay min -scenes fast -format slack_only
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
report_clock_latency -scenes slow > $timing_report
report_clock_latency -scenes fast >> $timing_report
report_checks -path_delay max -scenes slow -format slack_only >> $timing_report
report_checks -path_delay min -scenes fast -format slack_only >> $timing_report
report_worst_slack -max -digits 1 >> $timing_report
report_tns -max -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_tns -min -digits 1 >> $timing_report
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -digits 1 \
  >> $timing_report
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -digits 1 \
  >> $timing_report
report_checks -path_delay max -scenes slow -group_path_count 3 -sort_by_slack -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -sort_by_slack -digits 1
puts "Timing: report in $timing_report"

# Check the spares
check_spares "clock tree" [file dirname $::env(STAGE_IN)]/4_place.spares.csv

# Write the design with its trees
# The netlist serves the count of cells by threshold voltage.
write_db $::env(STAGE_OUT)
write_verilog -remove_cells [list $tap_master] $::env(RESULTS)/5_cts.v
