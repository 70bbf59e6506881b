# Heron-DIR post-route repair

set corners {slow fast}
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] edits.tcl]
set block [ord::get_db_block]
set results $::env(RESULTS)

set_routing_layers -signal $signal_layers -clock $clock_layers

# Find the worst slack of one corner
proc worst_slack {delay corner} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Count the logic cells
proc logic_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni [concat $::fillers [list $::tap_master]]} {
      incr count
    }
  }
  return $count
}

# Count the router's violations in a report
proc drc_count {report} {
  set count 0
  set input [open $report]
  foreach line [split [read $input] \n] {
    if {[string match "*violation type*" $line]} {
      incr count
    }
  }
  close $input
  return $count
}

# Report one side of the repair
proc report_eco {label drc_report} {
  set setup [worst_slack max slow]
  set hold_fast [worst_slack min fast]
  set hold_slow [worst_slack min slow]
  puts [format "ECO %s: setup SS %.1f ps, hold FF %.1f ps, hold SS %.1f ps, %d cells, %d router violations" \
    $label $setup $hold_fast $hold_slow [logic_cells] [drc_count $drc_report]]
  report_tns -max -digits 1
  report_tns -min -digits 1
}

# Report the routed design as it came
# The constraints are read after the extraction, because each port budget counts from the register nearest the mean
# clock arrival, and that register is chosen from the arrivals at the time of reading. Chosen on estimated wires it
# was a register 5.6 ps later at FF than the one sign-off chooses, which hid that much hold on the input ports.
extract_routes $results/6_eco_before.spef
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set before_drc $results/6_eco_before_drc.rpt
detailed_route -check_only -output_drc $before_drc -bottom_routing_layer M2 -top_routing_layer M7
report_eco before $before_drc
report_checks -path_delay min -scenes fast -slack_max 30 -group_path_count 100000 -format end -digits 2 \
  > $results/6_eco_hold_before.rpt

# Take out the fillers
remove_fillers

# Note each cell and the pins on each net
# Cells that keep their master and place are locked through legalization, and only nets whose pins changed lose
# their wires, so the router reconnects the repairs and leaves the rest of the layout as it was.
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set nets_before [snapshot_nets]

# Repair setup at SS and hold at FF and SS
# The extraction equals sign-off's, so the hold margin keeps 3 ps at sign-off for the wires of the repairs alone.
global_route -start_incremental
set hold_margin 3
repair_timing -setup -setup_margin 30 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -max_buffer_percent 10 -max_utilization 80

# Repair slew and load where a pin is over its limit on the extracted wires
# The case analysis on scan_en is lifted, because sign-off judges the slew of its tree in both modes. On the compact
# derivative's routed wires the tree's last stage reached 332 ps at clock gates' test enables, where placement's
# estimate had met the limit of 320 ps.
unset_case_analysis [get_ports scan_en]
set slew_violations [sta::max_slew_violation_count]
set load_violations [sta::max_capacitance_violation_count]
puts "ECO: $slew_violations pins over their slew limit and $load_violations over their load limit"
if {$slew_violations > 0 || $load_violations > 0} {
  repair_design
}
set_case_analysis 0 [get_ports scan_en]

# Legalize the new and resized cells only
set movable {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend movable $inst
  }
}
legalize_only $movable

# Drop the wires of nets whose pins changed or whose cells moved or changed size
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    continue
  }
  lassign [dict get $cells_before $name] master location
  if {$location ne [$inst getLocation] || $master ne [[$inst getMaster] getName]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr changed
      }
    }
  }
}
puts "ECO: $changed nets to route again"

# Route the changes
global_route -end_incremental -congestion_report_file $results/6_eco_congestion.rpt
set after_drc $results/6_eco_drc.rpt
detailed_route -output_drc $after_drc -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Fill the rows again
filler_placement $fillers
global_connect
check_placement -verbose

# Check the spares
check_spares repair [file dirname $::env(STAGE_IN)]/4_place.spares.csv

# Write the repaired design
write_routed $::env(STAGE_OUT) $results

# Report the repaired design
extract_routes $results/6_eco_after.spef
report_eco after $after_drc
set timing_report $results/6_final_timing.rpt
report_checks -path_delay min -scenes fast -slack_max 30 -group_path_count 100000 -format end -digits 2 \
  > $results/6_eco_hold_after.rpt
report_routed $timing_report
report_design_area
puts "Timing: report in $timing_report"
