# Heron-DIR metal-only ECO eco2

set corners {slow fast}
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] edits.tcl]
set eco_tag ECO2
source [file join [file dirname [info script]] eco_common.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set results $::env(RESULTS)
file mkdir $results/reports

set_routing_layers -signal $signal_layers -clock $clock_layers

# Time the eco1 level as it came
extract_routes $results/6_eco2_before.spef
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
report_side before

# Note every start cell
# The base layers stay as made, so every cell is a start cell, the fill included, and nothing is taken out.
write_cell_list $results/eco2_start_cells.txt
set start_nets [snapshot_nets]
puts "ECO2: [llength [$block getInsts]] start cells"
global_route -start_incremental

index_registers

# Read the patch netlist
set handle [open $::env(ECO_PATCH)]
set patch_cells [read_patch_cells [read $handle]]
close $handle
puts "ECO2: [llength $patch_cells] cells in the patch"

# Connect the patch's ports
# The eco1 stage's tap buffers already carry the resets, scan mode and the held request in the south-east corner, so
# the patch loads them rather than the registers themselves.
set port_nets [dict create]
foreach port {scan_mode rst_core_n core_reset_second_n fab_in_reset_n request_sync_n acknowledge_toggle_n
              request_write_n} {
  dict set port_nets $port [$block findNet eco1_tap_${port}_out]
}
for {set bit 0} {$bit < 10} {incr bit} {
  dict set port_nets "request_offset_n\[$bit\]" [$block findNet eco1_tap_request_offset_n_${bit}_out]
}
dict set port_nets request_wdata_n [register_qn u_ahb_regs.request_wdata]
dict set port_nets return2_valid_n [register_qn u_intake.return2_valid]
dict for {port net} $port_nets {
  if {$net eq "NULL"} {
    error "ECO2: no net for the patch port $port"
  }
}

# Take the next state of the two registers that change
# Each D pin moves to the patch's output, and its old net becomes the patch's input.
set moved_pins [dict create]
foreach {port register output} {
  uncorrectable_event_next u_intake.uncorrectable_event uncorrectable_event_patched
  read_data_next0 u_ahb_regs.u_control.read_data\[0\] read_data_patched0
} {
  set pin [[register $register] findITerm D]
  dict set port_nets $port [$pin getNet]
  set net [odb::dbNet_create $block "eco2_$output"]
  dict set port_nets $output $net
  dict set moved_pins $output $pin
}

# Give each port its place
# An input is placed at the mean of its net's pins, since the router joins the new load to the whole net, and an
# output at the pin that it will drive.
set anchors [dict create]
dict for {port net} $port_nets {
  if {[dict exists $moved_pins $port]} {
    dict set anchors $port [[[dict get $moved_pins $port] getInst] getLocation]
    continue
  }
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
    incr count
  }
  dict set anchors $port [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# Place the patch cells where their nets pull them
# Each cell goes to the mean of the places of the other members of its nets, ports and cells, so a chain of repeaters
# spreads evenly along its wire.
set cell_nets [dict create]
set net_members [dict create]
dict for {port anchor} $anchors {
  dict lappend net_members $port port:$port
}
foreach cell $patch_cells {
  lassign $cell master name pins
  dict for {pin net_name} $pins {
    if {$pin in {CLK SE SI}} {
      continue
    }
    dict lappend cell_nets $name $net_name
    dict lappend net_members $net_name cell:$name
  }
}
set places [dict create]
dict for {port anchor} $anchors {
  dict set places port:$port $anchor
}
proc cell_target {name} {
  set x 0.0
  set y 0.0
  set count 0
  foreach net_name [dict get $::cell_nets $name] {
    foreach member [dict get $::net_members $net_name] {
      if {$member eq "cell:$name" || ![dict exists $::places $member]} {
        continue
      }
      lassign [dict get $::places $member] member_x member_y
      set x [expr {$x + $member_x}]
      set y [expr {$y + $member_y}]
      incr count
    }
  }
  if {!$count} {
    error "ECO2: the patch cell $name touches no placed net"
  }
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}
foreach cell $patch_cells {
  dict set places cell:[lindex $cell 1] [dict get $anchors read_data_next0]
}
for {set round 0} {$round < 200} {incr round} {
  foreach cell $patch_cells {
    dict set places cell:[lindex $cell 1] [cell_target [lindex $cell 1]]
  }
}

# Take stock of the unused spares
# A spare is unused while every input is on its group's tie net and no output is connected.
proc spare_unused {inst} {
  lassign [spare_kind [$inst getName]] group kind
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "spare_g${group}_low")} {
      return 0
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
  }
  return 1
}
set free_spares [dict create]
foreach inst [$block getInsts] {
  if {[is_spare $inst] && ![string match tie_* [lindex [spare_kind [$inst getName]] 1]] && [spare_unused $inst]} {
    dict lappend free_spares [[$inst getMaster] getName] $inst
  }
}
dict for {master insts} $free_spares {
  puts "ECO2: [llength $insts] unused spares of $master"
}

# Map each patch cell onto the nearest unused spare of its master
# The cells are mapped in the netlist's order, then each is mapped again with the others in their spares' places, so
# that a cell follows its neighbours' real places. A spare in a group that the patch has not yet broken counts 10 um
# further away, so that the patch leaves more groups complete for the next fix.
set group_penalty [expr {10 * $dbu}]
proc map_cells {} {
  set taken [dict create]
  dict for {name inst} $::mapping {
    dict set taken [$inst getName] 1
  }
  foreach cell $::patch_cells {
    lassign $cell master name pins
    if {[dict exists $::mapping $name]} {
      dict unset taken [[dict get $::mapping $name] getName]
    }
    set broken [dict create]
    dict for {other inst} $::mapping {
      if {$other ne $name} {
        dict set broken [lindex [spare_kind [$inst getName]] 0] 1
      }
    }
    if {![dict exists $::free_spares $master]} {
      error "ECO2: no unused spare of $master for $name"
    }
    lassign [dict get $::places cell:$name] x y
    set best ""
    set best_distance 1e18
    foreach inst [dict get $::free_spares $master] {
      if {[dict exists $taken [$inst getName]]} {
        continue
      }
      lassign [$inst getLocation] spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {![dict exists $broken [lindex [spare_kind [$inst getName]] 0]]} {
        set distance [expr {$distance + $::group_penalty}]
      }
      if {$distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "ECO2: every spare of $master is taken"
    }
    dict set ::mapping $name $best
    dict set taken [$best getName] 1
  }
}
set mapping [dict create]
map_cells
for {set round 0} {$round < 3} {incr round} {
  dict for {name inst} $mapping {
    dict set places cell:$name [$inst getLocation]
  }
  set targets [dict create]
  foreach cell $patch_cells {
    dict set targets [lindex $cell 1] [cell_target [lindex $cell 1]]
  }
  dict for {name target} $targets {
    dict set places cell:$name $target
  }
  map_cells
}
foreach cell $patch_cells {
  lassign $cell master name pins
  set inst [dict get $mapping $name]
  lassign [$inst getLocation] x y
  puts [format "ECO2: %-32s on %-28s at %7.2f %7.2f um" $name [$inst getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Make the patch's nets
dict for {name members} $net_members {
  if {![dict exists $port_nets $name]} {
    dict set port_nets $name [odb::dbNet_create $block "eco2_[string map {\[ _ \] {}} $name]"]
  }
}

# Connect the used spares
# The database refuses to reconnect a do-not-touch cell or net, so the mark is cleared on each used spare and on its
# group's tie net, and set again on the tie net once every input is moved. The other spares of the group stay tied.
set used_spares {}
set tie_nets [dict create]
foreach cell $patch_cells {
  lassign $cell master name pins
  set inst [dict get $mapping $name]
  lassign [spare_kind [$inst getName]] group kind
  set tie_net [$block findNet spare_g${group}_low]
  $tie_net setDoNotTouch 0
  dict set tie_nets [$tie_net getName] $tie_net
  $inst setDoNotTouch 0
  dict for {pin net_name} $pins {
    if {$pin in {CLK SE SI}} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "ECO2: [$inst getName] has no pin $pin"
    }
    $iterm disconnect
    $iterm connect [dict get $port_nets $net_name]
  }
  lappend used_spares $inst
}
dict for {output pin} $moved_pins {
  $pin disconnect
  $pin connect [dict get $port_nets $output]
}

# Pick the armed flop's leaf and chain link together
# The flop joins a link of a chain that holds the fewest flops (788, against 789 on the longest), so the core chains
# stay within one flop of each other, and never after a chain's last flop, because a chain's last flop drives a scan
# output. The link's two flops must sit on one free leaf of the core tree, and the armed flop takes that leaf and the
# first flop's scan enable, so that both scan hops have no skew: on a first run a link across two leaves missed hold at
# FF by 2 ps. A leaf behind a clock gate or on the fabric clock is passed over, and so is a port register's leaf, whose
# edge the port budgets count from, and a leaf that took an eco1 flop, where the eco1 levels' worst clock slew is.
set port_leaves [port_register_leaves]
set eco1_leaves [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^(u_ahb_regs\.u_control\.u_error_log\.|u_intake\.return2_requester)} $name]} {
    dict set eco1_leaves [[[$inst findITerm CLK] getNet] getName] 1
  }
}
puts "ECO2: [dict size $port_leaves] port register leaves and [dict size $eco1_leaves] eco1 leaves passed over"
proc free_leaf {inst} {
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || ![string match clknet_leaf_*_clk_core [$clock getName]] || \
      [dict exists $::port_leaves [$clock getName]] || [dict exists $::eco1_leaves [$clock getName]]} {
    return ""
  }
  return $clock
}
set patch_flops {}
foreach cell $patch_cells {
  lassign $cell master name pins
  if {[string match SDFH* $master]} {
    lappend patch_flops [dict get $mapping $name]
  }
}
set chains {}
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set flops [chain_flops $chain]
  lappend chains $flops
  lappend lengths [llength $flops]
}
puts "ECO2: core chain lengths before $lengths"
set armed_leaves {}
foreach inst $patch_flops {
  set shortest [tcl::mathfunc::min {*}$lengths]
  lassign [$inst getLocation] x y
  set best_chain -1
  set best_index -1
  set best_distance 1e18
  for {set chain 0} {$chain < 16} {incr chain} {
    if {[lindex $lengths $chain] != $shortest} {
      continue
    }
    set flops [lindex $chains $chain]
    for {set index 0} {$index < [llength $flops] - 1} {incr index} {
      set before [lindex $flops $index]
      set after [lindex $flops [expr {$index + 1}]]
      set clock [free_leaf $before]
      if {$clock eq "" || $clock ne [free_leaf $after]} {
        continue
      }
      lassign [$before getLocation] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$distance < $best_distance} {
        set best_chain $chain
        set best_index $index
        set best_distance $distance
      }
    }
  }
  if {$best_chain < 0} {
    error "ECO2: no link on one free leaf in a chain of $shortest flops"
  }
  set flops [lindex $chains $best_chain]
  set before [lindex $flops $best_index]
  set after [lindex $flops [expr {$best_index + 1}]]
  set clock [[$before findITerm CLK] getNet]
  [$inst findITerm CLK] disconnect
  [$inst findITerm CLK] connect $clock
  [$inst findITerm SE] disconnect
  [$inst findITerm SE] connect [[$before findITerm SE] getNet]
  lappend armed_leaves $clock

  # Splice the flop into the link
  set link [[$after findITerm SI] getNet]
  [$after findITerm SI] disconnect
  [$inst findITerm SI] disconnect
  [$inst findITerm SI] connect $link
  [$after findITerm SI] connect [[$inst findITerm QN] getNet]
  lset lengths $best_chain [expr {[lindex $lengths $best_chain] + 1}]
  puts [format "ECO2: [$inst getName] clocked on [$clock getName] and joins chain %d after [$before getName], %.1f um\
    away, now %d flops" $best_chain [expr {$best_distance / double($dbu)}] [lindex $lengths $best_chain]]
}
puts "ECO2: core chain lengths after $lengths"

# Mark the tie nets again
dict for {name net} $tie_nets {
  $net setDoNotTouch 1
}

# Check that no used spare still holds a tied input
foreach inst $used_spares {
  lassign [spare_kind [$inst getName]] group kind
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] eq "spare_g${group}_low")} {
      error "ECO2: [$inst getName]/[[$iterm getMTerm] getName] is still tied"
    }
  }
}

# Write the used spares
set output [open $results/eco2_used_spares.txt w]
puts $output "# Spares used by the eco2 patch, one instance a line"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $used_spares] {
  puts $output [$inst getName]
}
close $output
set used_by_master [dict create]
foreach inst $used_spares {
  dict incr used_by_master [[$inst getMaster] getName]
}
dict for {master count} $used_by_master {
  puts "ECO2: $count spares of $master used"
}

# Route the edit
# The fill stays in place, and the router joins the used spares to the existing wiring.
set edit_changed [reroute_changed $start_nets edit]

# Check that every start cell kept its master, place and status, and every other spare its ties and protection
check_start_cells $results/eco2_start_cells.txt
set ::env(USED_SPARES) $results/eco2_used_spares.txt
check_spares eco2 $::env(SPARE_REFERENCE)

# Write the ECO'd design
write_routed $::env(STAGE_OUT) $results

# Report the ECO'd design
extract_routes $results/6_eco2_after.spef
report_side after
report_routed $results/6_final_timing.rpt

# Report the patch's paths
foreach inst $patch_flops {
  report_checks -path_delay max -scenes slow -through [get_pins [$inst getName]/QN] -digits 1 -fields {slew cap}
  report_checks -path_delay max -scenes slow -to [get_pins [$inst getName]/D] -digits 1 -fields {slew cap}
  report_checks -path_delay min -scenes fast -to [get_pins [$inst getName]/D] -digits 1
  report_checks -path_delay min -scenes fast -to [get_pins [$inst getName]/SI] -digits 1
}
foreach cell $patch_cells {
  lassign $cell master name pins
  if {[string match BUFx4* $master]} {
    report_checks -path_delay max -scenes slow -through [get_pins [[dict get $mapping $name] getName]/Y] -digits 1 \
      -fields {slew cap}
  }
}
foreach output [dict keys $moved_pins] {
  set pin [dict get $moved_pins $output]
  set pin_name [[$pin getInst] getName]/D
  report_checks -path_delay max -scenes slow -to [get_pins $pin_name] -digits 1 -fields {slew cap}
  report_checks -path_delay min -scenes fast -to [get_pins $pin_name] -digits 1
}

# Report the armed flop's leaf
foreach inst $patch_flops clock $armed_leaves {
  set worst 0.0
  foreach iterm [$clock getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  puts [format "ECO2: leaf %s of %s, %d sinks, worst clock slew %.1f ps at SS, arrival %.1f ps at SS and %.1f at FF" \
    [$clock getName] [$inst getName] [expr {[llength [$clock getITerms]] - 1}] $worst \
    [clock_arrival [get_pins [$inst getName]/CLK] slow] [clock_arrival [get_pins [$inst getName]/CLK] fast]]
}
puts "ECO2: [llength $used_spares] spares used, $edit_changed nets routed"
