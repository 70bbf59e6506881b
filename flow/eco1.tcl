# Heron-DIR functional ECO eco1

set corners {slow fast}
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] edits.tcl]
set eco_tag ECO1
source [file join [file dirname [info script]] eco_common.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set results $::env(RESULTS)
file mkdir $results/reports

set_routing_layers -signal $signal_layers -clock $clock_layers

# Time the grade's routed design as it came
# The constraints are read after the extraction, as in the repair stage, so that each port budget counts from the
# register that sign-off picks.
extract_routes $results/6_eco1_before.spef
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
report_side before

# Note every start cell
# Every cell of the grade keeps its master and place, so each is locked for every legalization and kept from the
# repairs. Fill cells are taken out first and are no start cells. The spares are start cells too.
remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}
write_cell_list $results/eco1_start_cells.txt
puts "ECO1: [dict size $start_cells] start cells"
set start_nets [snapshot_nets]
global_route -start_incremental

index_registers

# Give the net behind an input port's buffer
proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set sinks [$net getITerms]
  if {[llength $sinks] == 1} {
    set sink [lindex $sinks 0]
    if {[string match BUF* [[[$sink getInst] getMaster] getName]]} {
      return [[[$sink getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# Find the tag-table read of the requester
# The RTL's return1_requester has no net of its own name after synthesis. Its bit b is the one net that every row's
# requester_q[b] reaches first, through a tree of AND and OR gates selected by return1_tag_high and return1_tag_low.
# A candidate is accepted only if its cone holds no other register, and the sense of the arcs from a row's QN tells
# whether it carries the requester or its complement.
proc requester_read {bit} {
  set block [ord::get_db_block]
  set rows {}
  dict for {name inst} $::registers {
    if {[regexp "^u_intake\\.g_row\\\[\\d+\\\]\\.requester_q\\\[$bit\\\]$" $name]} {
      lappend rows [[$inst findITerm QN] getNet]
    }
  }
  if {[llength $rows] != 256} {
    error "ECO1: [llength $rows] tag-table rows found for requester bit $bit"
  }

  # Count the rows behind each net
  set reach [dict create]
  foreach net $rows {
    dict set reach [$net getName] [list [$net getName]]
  }
  set frontier $rows
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      set sources [dict get $reach [$net getName]]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
          }
          set name [[$output getNet] getName]
          set old [expr {[dict exists $reach $name] ? [dict get $reach $name] : {}}]
          set merged [lsort -unique [concat $old $sources]]
          if {[llength $merged] > [llength $old]} {
            dict set reach $name $merged
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier [lsort -unique $next]
  }

  # Keep the first nets that all rows reach, with a clean cone
  set found {}
  dict for {name sources} $reach {
    if {[llength $sources] != 256} {
      continue
    }
    set net [$block findNet $name]
    set driver [net_driver $net]
    set inst [$driver getInst]
    set first 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set input_name [[$input getNet] getName]
        if {[dict exists $reach $input_name] && [llength [dict get $reach $input_name]] == 256} {
          set first 0
        }
      }
    }
    if {!$first || ![cone_is_table_read $net $bit]} {
      continue
    }
    lappend found [list $net [arc_sense $net $reach]]
  }
  return $found
}

# Tell whether a net's cone holds only tag-table rows and the return's tag nibbles
proc cone_is_table_read {net bit} {
  set frontier [list $net]
  set seen [dict create]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set driver [net_driver $net]
      if {$driver eq ""} {
        return 0
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] isSequential]} {
        set plain [string map {\\ ""} [$inst getName]]
        if {![regexp "^u_intake\\.(g_row\\\[\\d+\\\]\\.requester_q\\\[$bit\\\]|return1_tag_(high|low)\\\[\\d+\\\])\\$" $plain]} {
          return 0
        }
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next [$input getNet]
        }
      }
    }
    set frontier $next
  }
  return 1
}

# Multiply the arc senses from a row's QN to a net
proc arc_sense {net reach} {
  set sign 1
  while {1} {
    set driver [net_driver $net]
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return $sign
    }
    set chosen ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [dict exists $reach [[$input getNet] getName]]} {
        set chosen $input
        break
      }
    }
    set from [get_pins [$inst getName]/[[$chosen getMTerm] getName]]
    set to [get_pins [$inst getName]/[[$driver getMTerm] getName]]
    set sense [get_property [lindex [get_timing_edges -from $from -to $to] 0] sense]
    if {$sense eq "negative_unate"} {
      set sign [expr {-$sign}]
    } elseif {$sense ne "positive_unate"} {
      error "ECO1: arc $from to $to is $sense"
    }
    set net [$chosen getNet]
  }
}

# Tap an existing net through a buffer beside its driver
# The new loads and their long wires hang on a buffer of their own, so that a released path sees only one more buffer
# input. The repair cannot do this itself, because it may not touch the start cells that drive these nets. Tapping the
# reset synchronizer's output directly slowed every core reset path of the 1.25 GHz grade by about 30 ps.
set new_cells {}
set targets [dict create]
proc tap {net label} {
  set block [ord::get_db_block]
  regsub -all {\W+} $label _ label
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "eco1_tap_[string trim $label _]"]
  set output [odb::dbNet_create $block "eco1_tap_[string trim $label _]_out"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  lappend ::new_cells $buffer
  set driver [net_driver $net]
  if {$driver ne ""} {
    dict set ::targets [$buffer getName] [[$driver getInst] getLocation]
  } else {
    # A port that drives a gate other than a buffer is tapped at its pin
    set box [[lindex [$net getBTerms] 0] getBBox]
    dict set ::targets [$buffer getName] [list [$box xMin] [$box yMin]]
  }
  return $output
}

# Connect the patch's ports
# Each port bit names the net of the grade that it reads or the pin that it drives. Register outputs are QN, so the
# patch takes their complements.
set port_nets [dict create]
foreach port {rst_core_n scan_mode} {
  dict set port_nets $port [tap [port_net $port] $port]
}
foreach {port register} {
  core_reset_second_n u_core_reset.second
  fab_in_reset_n u_ahb_regs.u_control.fab_in_reset
  uncorrectable_event_n u_intake.uncorrectable_event
  request_sync_n u_ahb_regs.u_control.u_request_sync.q
  acknowledge_toggle_n u_ahb_regs.u_control.acknowledge_toggle
  request_write_n u_ahb_regs.request_write
} {
  dict set port_nets $port [tap [register_qn $register] $port]
}
foreach {port register width} {
  return2_addr_n u_intake.return2_addr 32
  return2_tag_n u_intake.return2_tag 8
  request_offset_n u_ahb_regs.request_offset 10
} {
  for {set bit 0} {$bit < $width} {incr bit} {
    dict set port_nets "$port\[$bit\]" [tap [register_qn "$register\[$bit\]"] "$port\[$bit\]"]
  }
}

# Take the tag-table read, inverting it where only the true sense is found
# The read is tapped directly, because it is late in its cycle and the requester stage sits beside it.
set inverters {}
for {set bit 0} {$bit < 2} {incr bit} {
  set candidates [requester_read $bit]
  if {![llength $candidates]} {
    error "ECO1: no tag-table read found for requester bit $bit"
  }
  set chosen ""
  foreach candidate $candidates {
    lassign $candidate net sense
    puts "ECO1: requester bit $bit is read on [$net getName], [expr {$sense > 0 ? "inverted" : "true"}]"
    if {$sense > 0 && $chosen eq ""} {
      set chosen $net
    }
  }
  if {$chosen eq ""} {
    set net [lindex $candidates 0 0]
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_L] "eco1_requester_inverter_$bit"]
    set chosen [odb::dbNet_create $block "eco1_requester_n_$bit"]
    [$inverter findITerm A] connect $net
    [$inverter findITerm Y] connect $chosen
    lappend new_cells $inverter
    lappend inverters $inverter
  }
  dict set port_nets "tag_table_requester_n\[$bit\]" $chosen
}

# Take the read data register's next state, and give it the patched one
set read_data_pins {}
for {set bit 0} {$bit < 32} {incr bit} {
  set pin [[register "u_ahb_regs.u_control.read_data\[$bit\]"] findITerm D]
  dict set port_nets "read_data_next\[$bit\]" [$pin getNet]
  set patched [odb::dbNet_create $block "eco1_read_data_patched_$bit"]
  $pin disconnect
  $pin connect $patched
  dict set port_nets "read_data_patched\[$bit\]" $patched
}

# Read the patch netlist
set handle [open $::env(ECO_PATCH)]
set patch_text [read $handle]
close $handle
set handle [open $::env(ECO_SYNTH)]
set synth_text [read $handle]
close $handle
set patch_cells [read_patch_cells $patch_text]
puts "ECO1: [llength $patch_cells] cells in the patch"

# Name each new register as the patched RTL's synthesis does
proc register_name {patch_name} {
  if {[string match u_error_log.* $patch_name]} {
    set full u_ahb_regs.u_control.$patch_name
  } elseif {[string match return2_requester* $patch_name]} {
    set full u_intake.$patch_name
  } else {
    error "ECO1: the patch register $patch_name has no place in the design"
  }
  if {[string first "\\$full " $::synth_text] < 0} {
    error "ECO1: the patched RTL's synthesis has no register $full"
  }
  return [string map {\[ \\\[ \] \\\]} $full]
}

# Make the new cells and nets
# Each flop becomes its scan twin. Its clock, scan enable and scan input are joined once the flops are placed.
set new_flops {}
set patch_nets [dict create]
foreach cell $patch_cells {
  lassign $cell master_name patch_name pins
  set master [$db findMaster $master_name]
  if {[dict exists $scan_twins $master_name]} {
    set master [$db findMaster [dict get $scan_twins $master_name]]
    set inst [odb::dbInst_create $block $master [register_name $patch_name]]
    lappend new_flops $inst
  } else {
    set inst [odb::dbInst_create $block $master "eco1_[string trim $patch_name _]"]
  }
  lappend new_cells $inst
  dict for {pin net_name} $pins {
    if {$pin eq "CLK"} {
      continue
    }
    if {[dict exists $port_nets $net_name]} {
      set net [dict get $port_nets $net_name]
    } elseif {[dict exists $patch_nets $net_name]} {
      set net [dict get $patch_nets $net_name]
    } else {
      set net [odb::dbNet_create $block "eco1_net_[string trim $net_name _]"]
      dict set patch_nets $net_name $net
    }
    [$inst findITerm $pin] connect $net
  }
}
puts "ECO1: [llength $new_cells] cells and [llength $new_flops] flops made"

# Place the new cells
# The requester's return stage sits at the tag-table read, so that its input stays short. The rest is placed by the
# core-side control registers in the south-east, so that the hop from the intake's return stage to the log's staging
# registers is one register-to-register path.
proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}
set control_regs {}
dict for {name inst} $registers {
  if {[string match u_ahb_regs.u_control.* $name] && ![string match *reset* $name] && ![string match *sync* $name]} {
    lappend control_regs $inst
  }
}
set log_centre [centre $control_regs]
set table_read [list [net_driver [dict get $port_nets "tag_table_requester_n\[0\]"]] \
  [net_driver [dict get $port_nets "tag_table_requester_n\[1\]"]]]
set table_centre [centre [list [[lindex $table_read 0] getInst] [[lindex $table_read 1] getInst]]]
puts [format "ECO1: log placed by the control registers at %.1f %.1f um, requester stage at %.1f %.1f um" \
  [expr {[lindex $log_centre 0] / double($dbu)}] [expr {[lindex $log_centre 1] / double($dbu)}] \
  [expr {[lindex $table_centre 0] / double($dbu)}] [expr {[lindex $table_centre 1] / double($dbu)}]]

# The requester stage is the two flops, the gates before them and the inverters on the table read.
set requester_stage $inverters
foreach inst $new_flops {
  if {[string match u_intake.* [$inst getName]]} {
    lappend requester_stage $inst
    set driver [net_driver [[$inst findITerm D] getNet]]
    if {[lsearch -exact $new_cells [$driver getInst]] >= 0} {
      lappend requester_stage [$driver getInst]
    }
  }
}
foreach inst $new_cells {
  if {[dict exists $targets [$inst getName]]} {
    set target [dict get $targets [$inst getName]]
  } elseif {[lsearch -exact $requester_stage $inst] >= 0} {
    set target $table_centre
  } else {
    set target $log_centre
  }
  $inst setLocation {*}$target
  $inst setPlacementStatus PLACED
}
legalize_only $new_cells

# Clock each new flop from the nearest free leaf of the core tree
# A leaf behind a clock gate or on the fabric clock is passed over, and so is a leaf that clocks a port register,
# because the new sinks delay the leaf's edge: on a first run they moved sn_ready and wr_valid 12 ps later at SS in
# the timing model. The scan enable is taken from the same neighbour.
set port_leaves [port_register_leaves]
puts "ECO1: [dict size $::port_registers] port registers on [dict size $port_leaves] clock nets, which take no new flop"
# Spare flops are on no clock net and must stay unused, so they are passed over.
set leaf_flops {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]] && \
      ![is_spare $inst]} {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL" && [string match clknet_leaf_*_clk_core [$clock getName]] && \
        ![dict exists $port_leaves [$clock getName]]} {
      lappend leaf_flops $inst
    }
  }
}
# Each new flop joins the leaf whose nearest sink is closest, counting 5 um more for each new flop that the leaf
# already holds, and a leaf takes at most eight. A cap of four without the count sent the last log flops to leaves
# 90 um away, whose stubs reached 60.7 ps of clock slew at TT.
set leaf_limit 8
set leaf_penalty [expr {5 * $dbu}]
set leaves [dict create]
foreach inst $new_flops {
  lassign [$inst getLocation] x y
  set nearest [dict create]
  foreach candidate $leaf_flops {
    lassign [$candidate getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    set leaf [[$candidate findITerm CLK] getNet]
    set name [$leaf getName]
    if {![dict exists $nearest $name] || $distance < [lindex [dict get $nearest $name] 0]} {
      dict set nearest $name [list $distance $candidate]
    }
  }
  set best_cost ""
  dict for {name item} $nearest {
    set count [expr {[dict exists $leaves $name] ? [dict get $leaves $name] : 0}]
    if {$count >= $leaf_limit} {
      continue
    }
    set cost [expr {[lindex $item 0] + $leaf_penalty * $count}]
    if {$best_cost eq "" || $cost < $best_cost || ($cost == $best_cost && [string compare $name $best_name] < 0)} {
      set best_cost $cost
      set best_name $name
      set neighbour [lindex $item 1]
    }
  }
  set clock [[$neighbour findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  dict incr leaves [$clock getName]
}
dict for {leaf count} $leaves {
  puts "ECO1: $count new flops on $leaf"
}

# Share the new flops out over the sixteen core chains
# The chains must stay within one flop of each other, so each chain is filled up to the balanced length. Each chain
# takes its flops at the link nearest the log, never after its last flop, and a flop goes to the nearest link that
# still has room.
set chains {}
set total [llength $new_flops]
for {set chain 0} {$chain < 16} {incr chain} {
  set flops [chain_flops $chain]
  lappend chains $flops
  incr total [llength $flops]
}
set quota {}
set balanced [expr {$total / 16}]
set extra [expr {$total % 16}]
set entries {}
for {set chain 0} {$chain < 16} {incr chain} {
  set flops [lindex $chains $chain]
  set room [expr {$balanced - [llength $flops] + ($chain < $extra ? 1 : 0)}]
  if {$room < 0} {
    error "ECO1: chain $chain already holds [llength $flops] flops, more than the balanced $balanced"
  }
  lappend quota $room
  set best 0
  set best_distance 1e18
  for {set index 0} {$index < [llength $flops] - 1} {incr index} {
    lassign [[lindex $flops $index] getLocation] x y
    set distance [expr {abs($x - [lindex $log_centre 0]) + abs($y - [lindex $log_centre 1])}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  lappend entries $best
}
set assigned [lrepeat 16 {}]
set waiting $new_flops
while {[llength $waiting]} {
  set best_flop ""
  set best_chain -1
  set best_distance 1e18
  foreach inst $waiting {
    lassign [$inst getLocation] x y
    for {set chain 0} {$chain < 16} {incr chain} {
      if {[llength [lindex $assigned $chain]] >= [lindex $quota $chain]} {
        continue
      }
      lassign [[lindex $chains $chain [lindex $entries $chain]] getLocation] ex ey
      set distance [expr {abs($x - $ex) + abs($y - $ey)}]
      if {$distance < $best_distance} {
        set best_flop $inst
        set best_chain $chain
        set best_distance $distance
      }
    }
  }
  lset assigned $best_chain [concat [lindex $assigned $best_chain] [list $best_flop]]
  set waiting [lsearch -all -inline -exact -not $waiting $best_flop]
}

# Insert each chain's share after its entry flop
# The share is walked from the entry flop to its nearest remaining flop each time. The link's old net feeds the first
# new flop through a buffer beside the entry flop, and the last new flop drives the way back through a buffer of its
# own, so that neither flop's QN carries the long wire. Unbuffered, the way back reached 324 ps of slew at a scan input
# in sign-off, over the 320 ps limit.
set scan_buffers {}
for {set chain 0} {$chain < 16} {incr chain} {
  set share [lindex $assigned $chain]
  if {![llength $share]} {
    continue
  }
  set flops [lindex $chains $chain]
  set entry [lindex $flops [lindex $entries $chain]]
  set after [lindex $flops [expr {[lindex $entries $chain] + 1}]]
  set order {}
  set here $entry
  while {[llength $share]} {
    set here [nearest $here $share]
    lappend order $here
    set share [lsearch -all -inline -exact -not $share $here]
  }
  set link [[$after findITerm SI] getNet]
  [$after findITerm SI] disconnect
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] "eco1_scan_entry_$chain"]
  [$buffer findITerm A] connect $link
  set link [odb::dbNet_create $block "eco1_scan_entry_${chain}_out"]
  [$buffer findITerm Y] connect $link
  $buffer setLocation {*}[$entry getLocation]
  $buffer setPlacementStatus PLACED
  lappend scan_buffers $buffer
  foreach inst $order {
    [$inst findITerm SI] connect $link
    set link [[$inst findITerm QN] getNet]
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] "eco1_scan_exit_$chain"]
  [$buffer findITerm A] connect $link
  set link [odb::dbNet_create $block "eco1_scan_exit_${chain}_out"]
  [$buffer findITerm Y] connect $link
  $buffer setLocation {*}[[lindex $order end] getLocation]
  $buffer setPlacementStatus PLACED
  lappend scan_buffers $buffer
  [$after findITerm SI] connect $link
  puts "ECO1: chain $chain takes [llength $order] flops after [$entry getName], now [expr {[llength $flops] + [llength $order]}] flops"
}

legalize_only $scan_buffers

# Route the edit
set edit_changed [reroute_changed $start_nets edit]
write_db $results/6_eco1_edit.odb

# Time the edit on its extracted wires
extract_routes $results/6_eco1_edit.spef
report_side edit

# Repair slew, setup and hold on the extracted wires
# Only buffers and the new cells may change: every start cell is marked do-not-touch, so no start cell is resized,
# swapped or removed. The hold margin is the repair stage's. The case analysis on scan_en is lifted for the slew and hold repairs, because sign-off times the new
# scan links too, and a link left out missed hold at FF by 3.3 ps on the first run.
set repair_nets [snapshot_nets]
set cells_before_repair [dict create]
foreach inst [$block getInsts] {
  dict set cells_before_repair [$inst getName] [$inst getLocation]
}
# Do-not-touch is cleared afterwards only on the cells that are marked here, so the spares keep theirs.
set marked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend marked $inst
  }
}
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 5
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 30 -skip_last_gasp
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 3 -hold_missed_only -max_buffer_percent 10 -max_utilization 80
set_case_analysis 0 [get_ports scan_en]
foreach inst $marked {
  $inst setDoNotTouch 0
}

# Legalize the repair's cells
set repair_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before_repair [$inst getName]]} {
    lappend repair_cells $inst
  }
}
puts "ECO1: [llength $repair_cells] cells added by the repair"
legalize_only $repair_cells

# Route the repair
set repair_changed [reroute_changed $repair_nets repair]

# Check that every start cell kept its master, place and status, and every spare its ties and protection
check_start_cells $results/eco1_start_cells.txt
check_spares eco1 [file dirname $::env(STAGE_IN)]/4_place.spares.csv

# Fill the rows again
filler_placement $fillers
global_connect
check_placement -verbose

# Write the ECO'd design
write_routed $::env(STAGE_OUT) $results

# Report the ECO'd design
extract_routes $results/6_eco1_after.spef
report_side after
report_routed $results/6_final_timing.rpt

# Count the added cells by master
set added [dict create]
set added_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $start_cells [$inst getName]] && $master ni $fillers} {
    dict incr added $master
    incr added_count
  }
}
puts "ECO1: $added_count cells added, $edit_changed nets routed in the edit and $repair_changed in the repair"
foreach master [lsort [dict keys $added]] {
  puts [format "ECO1:   %-28s %4d" $master [dict get $added $master]]
}

# Report the new flops' clock arrival against the tree's
# The arrival is taken midway between its early and late value at each corner.
foreach corner $corners {
  set new_arrivals {}
  foreach inst $new_flops {
    lappend new_arrivals [clock_arrival [get_pins [$inst getName]/CLK] $corner]
  }
  set tree_arrivals {}
  foreach inst [lrange $leaf_flops 0 [expr {[llength $leaf_flops] - 1}] ] {
    if {[llength $tree_arrivals] >= 2000} {
      break
    }
    lappend tree_arrivals [clock_arrival [get_pins [$inst getName]/CLK] $corner]
  }
  set new_sorted [lsort -real $new_arrivals]
  set tree_sorted [lsort -real $tree_arrivals]
  puts [format "ECO1: clock arrival at %s, new flops %.1f to %.1f ps, free core leaves %.1f to %.1f ps" $corner \
    [lindex $new_sorted 0] [lindex $new_sorted end] [lindex $tree_sorted 0] [lindex $tree_sorted end]]
}
