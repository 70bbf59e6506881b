# Heron-DIR routing

set corners {slow fast}
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] spares.tcl]
set block [ord::get_db_block]

# Read the constraints with the tree in place
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# Keep signals off the supply mesh
# M8 and M9 carry only the supply mesh, so signals and clocks stop at M7.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M7 0.25

# Route globally
# The route stops with an error if overflow remains, and the congestion report then shows where.
set congestion_report $::env(RESULTS)/6_congestion.rpt
global_route -congestion_report_file $congestion_report -verbose

# Repair timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_timing -setup -setup_margin 5 -skip_last_gasp
# Repair hold to zero only. The estimate on global routes read the worst hold endpoints 3 to 16 ps better than the
# extracted detailed routes, so a margin here buffered the wrong endpoints, and the repair stage after routing keeps
# the margin on the extracted wires.
repair_timing -hold -hold_margin 0 -max_buffer_percent 20 -max_utilization 80

# Buffer the ports that repairs left bare
# Setup repair can take out a port's buffer together with a buffer of its own behind it. Every port that switches
# must meet a buffer or an inverter before any logic, so such ports get a buffer again. Tied outputs do not switch
# and are left.
global_route -start_incremental
set clock_ports {clk_core clk_fab}
set port_buffer BUFx2_ASAP7_75t_L
set bare 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set iterms [$net getITerms]
  if {[$bterm getIoType] eq "INPUT"} {
    set buffered [expr {[llength $iterms] == 1 && [regexp {^(BUF|INV)} [[[[lindex $iterms 0] getInst] getMaster] getName]]}]
  } else {
    set buffered 0
    foreach iterm $iterms {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|TIE)} [[[$iterm getInst] getMaster] getName]]} {
        set buffered 1
      }
    }
  }
  if {!$buffered && [llength $iterms] > 0} {
    insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects [get_ports [$bterm getName]]] \
      -buffer_name port_buffer_$bare -net_name port_net_$bare
    puts "Route: buffer added at port [$bterm getName]"
    incr bare
  }
}
puts "Route: $bare ports buffered again"

# Legalize and update the routes
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $congestion_report

# Report timing before detailed routing
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -scenes fast -slack_max 30 -group_path_count 100000 -format end -digits 2 \
  > $::env(RESULTS)/6_route_hold_estimate.rpt

# Repair antennas
# The kit's technology LEF carries no antenna rules and the kit has no diode cell, so the count is expected to be zero,
# and any repair could use only metal bridges.
set antenna_count [check_antennas]
puts "Route: $antenna_count antenna violations on the global routes"
if {$antenna_count > 0} {
  repair_antennas -jumper_only
}

# Route in detail
set drc_report $::env(RESULTS)/6_route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Fill the rows
# Filler cells only: decap cells put in after routing can break spacing to the wires.
filler_placement $fillers
global_connect
check_placement -verbose

# Count what the router left
set drc_count 0
if {[file exists $drc_report]} {
  set input [open $drc_report]
  foreach line [split [read $input] \n] {
    if {[string match "*violation type*" $line]} {
      incr drc_count
    }
  }
  close $input
}
set antenna_count [check_antennas -report_file $::env(RESULTS)/6_antenna.rpt]
puts "Route: $drc_count router DRC violations, $antenna_count antenna violations"
report_wire_length -summary -detailed_route

# Check the spares
check_spares route [file dirname $::env(STAGE_IN)]/4_place.spares.csv

# Write the routed design
# Timing on the extracted wires is reported by the repair stage that follows.
write_db $::env(STAGE_OUT)
write_verilog -remove_cells [concat [list $tap_master] $fillers] $::env(RESULTS)/6_route.v
