# Floorplan and scan check

set repo [file normalize [file join [file dirname [info script]] ..]]
set results $::env(RESULTS)
set kit $::env(KIT_DIR)
set placed $results/4_place.odb
if {[info exists ::env(CHECK_PLACED)]} {
  set placed $::env(CHECK_PLACED)
}
set floorplan_def $results/2_floorplan.def
if {[info exists ::env(FLOORPLAN_DEF)]} {
  set floorplan_def $::env(FLOORPLAN_DEF)
}
set settings $repo/flow/settings.tcl
set failures 0

# Read the used spares
# The spares that an eco2 level connected are functional cells and are checked as such. Only unused spares are passed
# over by name.
source $repo/flow/spares.tcl
set used_list [used_spare_list]
set used [read_used_spares $used_list]
if {$used_list ne ""} {
  puts "Check: [dict size $used] used spares from $used_list"
}

# Report one item
proc item {ok name detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# Read the placed design
# A DEF is read against the kit's views, so that a hand-edited copy can be checked too.
puts "Check: reading $placed"
if {[file extension $placed] eq ".def"} {
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64} {
    read_lef $kit/lef/$macro.lef
  }
  read_def $placed
} else {
  read_db $placed
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]

# Check the utilization at the floorplan
# The floorplan's DEF lists the synthesized cells, taps and macros, and the loaded views give their masters' areas.
set floorplan_area 0.0
set handle [open $floorplan_def]
set in_components 0
while {[gets $handle line] >= 0} {
  if {[regexp {^COMPONENTS} $line]} {
    set in_components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    set master [$db findMaster $master_name]
    set floorplan_area [expr {$floorplan_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
}
close $handle
set utilization [expr {100.0 * $floorplan_area / $core_area}]
set outline [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "released"}]
set placed_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set placed_area [expr {$placed_area + $area}]
  if {[regexp {^spare_g\d+_} [$inst getName]] && ![dict exists $used [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
}
if {$outline eq "compact"} {
  # Hold the compact derivative to its own outline
  # The derivative keeps the released width and margins and takes at most 486 rows of core height, which keeps the die
  # within 85% of the released area. Its aspect ratio and utilization follow and are reported.
  set die_ratio [expr {double([$die dx]) / [$die dy]}]
  set core_ratio [expr {double([$core dx]) / [$core dy]}]
  puts [format "INFO utilization at the floorplan: %.2f%% (cells, taps and macros %.1f um2 over a core of %.1f um2)" \
    $utilization $floorplan_area $core_area]
  puts [format "INFO utilization of %s: %.2f%%, %.2f%% without the spares (%.1f um2)" [file tail $placed] \
    [expr {100.0 * $placed_area / $core_area}] [expr {100.0 * ($placed_area - $spare_area) / $core_area}] $spare_area]
  puts [format "INFO aspect: die %.3f to 1, core %.3f to 1" $die_ratio $core_ratio]
  set rows [expr {[$core dy] / (0.27 * $dbu)}]
  set die_area [expr {[$die dx] * double([$die dy]) / $dbu / $dbu}]
  set die_size [format "%.3f x %.3f" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]
  set core_size [format "%.3f x %.3f" [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}]]
  item [expr {[$die dx] == round(251.424 * $dbu) && [$core dx] == round(247.968 * $dbu) && $rows <= 486.0 &&
    $die_area <= 33582.0}] outline \
    [format "die %s um (%.1f um2), core %s um (%.2f rows), held to a die 251.424 um wide, a core of at most 486 rows and a die of at most 33,582 um2" \
    $die_size $die_area $core_size $rows]
} else {
  set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : "heron_dir"}]
  if {$grade eq "heron_dir"} {
    item [expr {abs($utilization - 53.0) <= 1.0}] utilization \
      [format "%.2f%% at the floorplan (cells, taps and macros %.1f um2 over a core of %.1f um2), target 53%% within a point" \
      $utilization $floorplan_area $core_area]
  } else {
    # Hold the 1.25 GHz grade to the released outline's budget
    # The outline was sized at 53.32% from the 1.0 GHz grade's 6,990 um2 of synthesized cells, and the grade may use up
    # to 15% more synthesized cell area in the same core.
    set released 53.32
    set budget [expr {$released + 100.0 * 0.15 * 6990.0 / $core_area}]
    item [expr {$utilization <= $budget}] utilization \
      [format "%.2f%% at the floorplan (cells, taps and macros %.1f um2 over a core of %.1f um2), %+.2f points from the released %.2f%%, budget %.2f%%" \
      $utilization $floorplan_area $core_area [expr {$utilization - $released}] $released $budget]
  }
  puts [format "INFO utilization after placement: %.2f%%, %.2f%% without the spares (%.1f um2)" \
    [expr {100.0 * $placed_area / $core_area}] [expr {100.0 * ($placed_area - $spare_area) / $core_area}] $spare_area]

  # Check the aspect ratio
  set die_ratio [expr {double([$die dx]) / [$die dy]}]
  set core_ratio [expr {double([$core dx]) / [$core dy]}]
  item [expr {abs($die_ratio - 1.6) <= 0.016 && abs($core_ratio - 1.6) <= 0.016}] aspect \
    [format "die %.3f x %.3f um (%.3f to 1), core %.3f x %.3f um (%.3f to 1), target 1.6 within 1%%" \
    [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] $die_ratio \
    [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] $core_ratio]

  # Check the frozen outline
  # Both grades keep the outline fixed at RTL freeze, so that their abstracts can be exchanged.
  set die_size [format "%.3f x %.3f" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]
  set core_size [format "%.3f x %.3f" [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}]]
  item [expr {$die_size eq "251.424 x 157.140" && $core_size eq "247.968 x 154.980"}] outline \
    "die $die_size um, core $core_size um, frozen at die 251.424 x 157.140 um and core 247.968 x 154.980 um"
}

# Find the macros
set macros [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {u_line_buffer.u_data_b(\d)_s(\d).u_ram$} $name -> bank slice]} {
    dict set macros data,$bank,$slice $inst
  } elseif {[regexp {u_line_buffer.u_meta_b(\d).u_ram$} $name -> bank]} {
    dict set macros meta,$bank $inst
  } elseif {[regexp {u_intake.u_context.u_ram$} $name]} {
    dict set macros context $inst
  } elseif {[regexp {u_snoop_queue.u_list.u_ram$} $name]} {
    dict set macros snoop $inst
  }
}
item [expr {[dict size $macros] == 20}] macros "[dict size $macros] of 20 macros found by path"
if {[dict size $macros] != 20} {
  puts "Check: $failures failed"
  exit 1
}

# Check the macro orientations and order
set wrong {}
foreach key [dict keys $macros] {
  set inst [dict get $macros $key]
  set orient [$inst getOrient]
  if {[regexp {^data,\d,(\d)$} $key -> slice]} {
    set expected [expr {$slice % 2 == 0 ? "MY" : "R0"}]
  } elseif {$key eq "context"} {
    set expected MY
  } else {
    set expected R0
  }
  if {$orient ne $expected} {
    lappend wrong "$key is $orient, not $expected"
  }
}
item [expr {[llength $wrong] == 0}] orientation \
  [expr {[llength $wrong] ? [join $wrong "; "] : "left data macros mirrored (MY), right data, metadata and snoop-queue R0, context MY"}]

set wrong {}
set columns [list meta]
for {set slice 0} {$slice < 8} {incr slice} {
  lappend columns $slice
}
set previous_x -1
foreach column $columns {
  set prefix [expr {$column eq "meta" ? "meta" : "data"}]
  set suffix [expr {$column eq "meta" ? "" : ",$column"}]
  set upper [[dict get $macros $prefix,0$suffix] getBBox]
  set lower [[dict get $macros $prefix,1$suffix] getBBox]
  if {[$upper xMin] != [$lower xMin] || [$upper yMin] < [$lower yMax]} {
    lappend wrong "column $column does not have bank 0 above bank 1"
  }
  if {[$upper xMin] <= $previous_x} {
    lappend wrong "column $column is out of order from west to east"
  }
  set previous_x [$upper xMin]
}
for {set pair 0} {$pair < 4} {incr pair} {
  set left [[dict get $macros data,0,[expr {2 * $pair}]] getBBox]
  set right [[dict get $macros data,0,[expr {2 * $pair + 1}]] getBBox]
  set channel [expr {([$right xMin] - [$left xMax]) / $dbu}]
  if {$channel < 10.0 || $channel > 14.0} {
    lappend wrong [format "pair %d has a channel of %.2f um" $pair $channel]
  }
}
set context_box [[dict get $macros context] getBBox]
set snoop_box [[dict get $macros snoop] getBBox]
set meta_box [[dict get $macros meta,0] getBBox]
if {[$context_box xMax] >= [$meta_box xMin]} {
  lappend wrong "context macro is not in the west band"
}
if {[$snoop_box yMin] < [$meta_box yMax]} {
  lappend wrong "snoop-queue macro is not in the north band"
}
item [expr {[llength $wrong] == 0}] columns \
  [expr {[llength $wrong] ? [join $wrong "; "] : "metadata column then slices 0 to 7 from west to east, bank 0 above bank 1, pair channels 10 to 14 um, context west, snoop queue north"}]

# Check the keep-outs
# No row and no cell may come within a micron of a macro.
set halo [expr {int(1.0 * $dbu)}]
set intrusions {}
foreach key [dict keys $macros] {
  set box [[dict get $macros $key] getBBox]
  set x0 [expr {[$box xMin] - $halo + 1}]
  set y0 [expr {[$box yMin] - $halo + 1}]
  set x1 [expr {[$box xMax] + $halo - 1}]
  set y1 [expr {[$box yMax] + $halo - 1}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
      lappend intrusions "row [$row getName] at $key"
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach key [dict keys $macros] {
    set macro_box [[dict get $macros $key] getBBox]
    if {[$box xMin] < [$macro_box xMax] + $halo && [$box xMax] > [$macro_box xMin] - $halo &&
        [$box yMin] < [$macro_box yMax] + $halo && [$box yMax] > [$macro_box yMin] - $halo} {
      lappend intrusions "cell [$inst getName] at $key"
    }
  }
}
item [expr {[llength $intrusions] == 0}] keep-outs \
  [expr {[llength $intrusions] ? "[llength $intrusions] intrusions, first [lrange $intrusions 0 2]" : "no row or cell within 1 um of the 20 macros"}]

# Find the side of a port
proc port_side {bterm die} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list [list left [expr {$x - [$die xMin]}]] [list right [expr {[$die xMax] - $x}]] \
    [list bottom [expr {$y - [$die yMin]}]] [list top [expr {[$die yMax] - $y}]]]
  return [list [lindex [lsort -real -index 1 $distances] 0 0] $x $y]
}

# Check the pin sides
set sides [dict create rr left sn top sr top rsp top wr bottom wc bottom rq bottom tg bottom ahb right scan right]
set misplaced {}
set counted 0
set signal_layers_used [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name has no pin"
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  dict incr signal_layers_used [[$box getTechLayer] getName]
  lassign [port_side $bterm $die] side x y
  if {[regexp {^([a-z]+)_} $name -> prefix] && [dict exists $sides $prefix]} {
    incr counted
    if {$side ne [dict get $sides $prefix]} {
      lappend misplaced "$name on the $side edge, not [dict get $sides $prefix]"
    }
  }

  # Check the data bits against their columns
  if {[regexp {^(rsp|wr)_data\[(\d+)\]$} $name -> bus bit] || [regexp {^wr_(meta)\[(\d+)\]$} $name -> bus bit]} {
    set column [expr {$bus eq "meta" ? [dict get $macros meta,1] : [dict get $macros data,1,[expr {$bit / 64}]]}]
    set column_box [$column getBBox]
    set reach [expr {8.0 * $dbu}]
    if {$x < [$column_box xMin] - $reach || $x > [$column_box xMax] + $reach} {
      lappend misplaced [format "%s at x %.2f is not over its column (%.2f to %.2f)" $name [expr {$x / $dbu}] \
        [expr {[$column_box xMin] / $dbu}] [expr {[$column_box xMax] / $dbu}]]
    }
  }
}
lassign [port_side [$block findBTerm clk_core] $die] side x y
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
if {$side ni {top bottom} || abs($x - $middle) > 0.1 * [$die dx]} {
  lappend misplaced "clk_core is not at the middle of a long edge"
}
item [expr {[llength $misplaced] == 0}] pin-sides \
  [expr {[llength $misplaced] ? "[llength $misplaced] misplaced, first [lrange $misplaced 0 2]" : "$counted prefixed pins on their edges, line data over its columns, clk_core mid-edge"}]

# Compare the compact derivative's pins with the 1.0 GHz grade's
# The line data keeps the grade's x and layer, every other pin its edge and its order along it, and the east pins stay
# at least two M4 tracks apart.
if {$outline eq "compact"} {
  set reference [dict create]
  set handle [open $::env(OUTLINE_REFERENCE)]
  set in_pins 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $line -> reference_width reference_height]} {
    } elseif {[regexp {^PINS } $line]} {
      set in_pins 1
    } elseif {[regexp {^END PINS} $line]} {
      break
    } elseif {$in_pins && [regexp {^\s*- (\S+) \+ NET} $line -> name]} {
      set layer ""
    } elseif {$in_pins && [regexp {\+ LAYER (\S+)} $line -> layer]} {
    } elseif {$in_pins && [regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> status x y]} {
      if {$name ni {VDD VSS}} {
        set distances [list [list left $x] [list right [expr {$reference_width - $x}]] [list bottom $y] \
          [list top [expr {$reference_height - $y}]]]
        dict set reference $name [list [lindex [lsort -integer -index 1 $distances] 0 0] $x $y $layer]
      }
    }
  }
  close $handle
  puts "Check: [dict size $reference] signal pins read from $::env(OUTLINE_REFERENCE)"

  set moved {}
  set line_pins 0
  set edge_order [dict create]
  set reference_order [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] == 0} {
      continue
    }
    if {![dict exists $reference $name]} {
      lappend moved "$name is not in the reference"
      continue
    }
    lassign [dict get $reference $name] reference_edge reference_x reference_y reference_layer
    lassign [port_side $bterm $die] side x y
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {$side ne $reference_edge} {
      lappend moved "$name on the $side edge, the reference's $reference_edge"
      continue
    }
    if {[regexp {^(rsp_data|wr_data|wr_meta)\[} $name]} {
      incr line_pins
      if {abs($x - $reference_x) > 0 || $layer ne $reference_layer} {
        lappend moved [format "%s at x %.3f on %s, the reference's x %.3f on %s" $name [expr {$x / $dbu}] $layer \
          [expr {$reference_x / $dbu}] $reference_layer]
      }
    }
    set along [expr {$side in {left right} ? $y : $x}]
    set reference_along [expr {$side in {left right} ? $reference_y : $reference_x}]
    dict lappend edge_order $side [list $name $along]
    dict lappend reference_order $side [list $name $reference_along]
  }
  set order_faults {}
  foreach side [dict keys $edge_order] {
    set names {}
    foreach pin [lsort -integer -index 1 [dict get $edge_order $side]] {
      lappend names [lindex $pin 0]
    }
    set reference_names {}
    foreach pin [lsort -integer -index 1 [dict get $reference_order $side]] {
      lappend reference_names [lindex $pin 0]
    }
    for {set index 0} {$index < [llength $names]} {incr index} {
      if {[lindex $names $index] ne [lindex $reference_names $index]} {
        lappend order_faults "$side edge: [lindex $names $index] where the reference has [lindex $reference_names $index]"
        break
      }
    }
  }
  item [expr {[llength $moved] == 0}] line-pins \
    [expr {[llength $moved] ? "[llength $moved] pins moved, first [lrange $moved 0 2]" : "$line_pins line-data pins at the reference's x and layer, every pin on the reference's edge"}]
  item [expr {[llength $order_faults] == 0}] pin-order \
    [expr {[llength $order_faults] ? [join $order_faults "; "] : "every edge's pins in the reference's order"}]

  # Check the east pins' spacing on M4 tracks
  set m4 [[$db getTech] findLayer M4]
  set m4_pitch [lindex [[$block findTrackGrid $m4] getGridY] 1]
  set m4_pitch [expr {$m4_pitch - [lindex [[$block findTrackGrid $m4] getGridY] 0]}]
  set east {}
  foreach pin [dict get $edge_order right] {
    lappend east [lindex $pin 1]
  }
  set east [lsort -integer $east]
  set closest ""
  for {set index 1} {$index < [llength $east]} {incr index} {
    set gap [expr {[lindex $east $index] - [lindex $east [expr {$index - 1}]]}]
    if {$closest eq "" || $gap < $closest} {
      set closest $gap
    }
  }
  item [expr {$closest ne "" && $closest >= 2 * $m4_pitch}] east-pins \
    [format "%d east pins from %.3f to %.3f um, closest %.3f um apart, at least two M4 tracks (%.3f um)" [llength $east] \
    [expr {[lindex $east 0] / $dbu}] [expr {[lindex $east end] / $dbu}] [expr {$closest eq "" ? 0 : $closest / $dbu}] \
    [expr {2 * $m4_pitch / $dbu}]]
}

# Check the routing layers
set handle [open $settings]
set text [read $handle]
close $handle
set layer_ok [regexp {set signal_layers M(\d+)-M(\d+)} $text -> signal_low signal_high]
set layer_ok [expr {$layer_ok && [regexp {set clock_layers M(\d+)-M(\d+)} $text -> clock_low clock_high]}]
set layer_ok [expr {$layer_ok && $signal_low >= 1 && $signal_high <= 7 && $clock_low >= 1 && $clock_high <= 7}]
foreach layer [dict keys $signal_layers_used] {
  if {![regexp {^M([1-7])$} $layer]} {
    set layer_ok 0
  }
}
item $layer_ok routing-layers \
  [expr {$layer_ok ? "signals M$signal_low-M$signal_high and clocks M$clock_low-M$clock_high in the settings, signal pins on [dict keys $signal_layers_used]" : "a signal layer or pin lies outside M1 to M7"}]

# Check that every flop is a scan flop
# Unused spare flops are passed over by name, because they are on no chain until an ECO uses them.
set scan_flops {}
set plain {}
set wrong {}
set spare_flops 0
set used_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isSequential] || [string match ICG* $master] || [[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {^spare_g\d+_flop_\d+$} [$inst getName]]} {
    if {![dict exists $used [$inst getName]]} {
      incr spare_flops
      continue
    }
    incr used_flops
  }
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } elseif {[string match DFFASRHQN* $master]} {
    lappend plain [$inst getName]
  } else {
    lappend wrong "[$inst getName] ($master)"
  }
}
set spare_note "$spare_flops spare flops passed over"
if {$used_list ne ""} {
  set spare_note "$spare_flops unused spare flops passed over, $used_flops used spare flops among the scan flops"
}
item [expr {[llength $wrong] == 0}] scan-flops \
  [expr {[llength $wrong] ? "[llength $wrong] plain flops, first [lrange $wrong 0 2]" : "[llength $scan_flops] scan flops, $spare_note; [llength $plain] reset synchronizer flops kept: [join $plain {, }]"}]

# Find the clock port behind a clock pin
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        foreach input [[$candidate getInst] getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
            set next $input
          }
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# Follow a scan net to the next stage
# Buffers and inverters that repair put on a chain are passed through. The scan shift simulation checks the inversion.
proc next_stage {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        if {$pin eq "SI"} {
          return [list flop $inst]
        }
        if {$pin eq "A" && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  return [list none ""]
}

# Trace the chains
set chain_lengths {}
set seen [dict create]
set chain_problems {}
set domain_of [dict create]
foreach inst $scan_flops {
  dict set domain_of [$inst getName] [clock_port [$inst findITerm CLK]]
}
set chain_ends {}
for {set chain 0} {$chain < 17} {incr chain} {
  set expected [expr {$chain == 16 ? "clk_fab" : "clk_core"}]
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set length 0
  set last ""
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_problems "scan_in\[$chain\] drives nothing"
    lappend chain_lengths 0
    lappend chain_ends ""
    continue
  }
  lassign [next_stage [$bterm getNet]] kind target
  while {$kind eq "flop"} {
    set name [$target getName]
    if {[dict exists $seen $name]} {
      lappend chain_problems "chain $chain meets $name twice"
      break
    }
    dict set seen $name $chain
    if {![dict exists $domain_of $name]} {
      lappend chain_problems "chain $chain holds $name, which is no functional scan flop"
    } elseif {[dict get $domain_of $name] ne $expected} {
      lappend chain_problems "chain $chain holds $name on [dict get $domain_of $name]"
    }
    incr length
    set last $target
    lassign [next_stage [[$target findITerm QN] getNet]] kind target
  }
  if {$kind ne "port" || $target ne "scan_out\[$chain\]"} {
    lappend chain_problems "chain $chain ends at $kind $target, not scan_out\[$chain\]"
  }
  lappend chain_lengths $length
  lappend chain_ends $last
}
set off_chain 0
foreach inst $scan_flops {
  if {![dict exists $seen [$inst getName]]} {
    incr off_chain
  }
}
if {$off_chain > 0} {
  lappend chain_problems "$off_chain scan flops on no chain"
}
set core_lengths [lrange $chain_lengths 0 15]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest [tcl::mathfunc::max {*}$core_lengths]
if {$longest - $shortest > 1} {
  lappend chain_problems "core chains range from $shortest to $longest flops"
}
if {[lindex $chain_lengths 16] >= $shortest} {
  lappend chain_problems "the clk_fab chain is not shorter than the core chains"
}
item [expr {[llength $chain_problems] == 0}] scan-chains \
  [expr {[llength $chain_problems] ? "[llength $chain_problems] problems, first [lrange $chain_problems 0 2]" : "17 chains from scan_in to scan_out, core chains of $shortest to $longest flops, clk_fab chain of [lindex $chain_lengths 16]"}]

# Find the crossing receivers
# A flop whose D comes, within a few gates, from a flop of the other clock is a synchronizer's first stage or a held
# crossing register, and must not end a chain.
set receivers {}
foreach inst $scan_flops {
  set own [dict get $domain_of [$inst getName]]
  set frontier [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        if {[dict exists $domain_of [$driver getName]]} {
          if {[dict get $domain_of [$driver getName]] ne $own} {
            lappend receivers [$inst getName]
          }
        } elseif {![[$driver getMaster] isSequential] && ![[$driver getMaster] isBlock]} {
          foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              lappend next [$input getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
}
set receivers [lsort -unique $receivers]
puts "INFO crossing receivers: [llength $receivers], first [lrange $receivers 0 3]"

# Check the chain ends
set bad_ends {}
foreach inst $chain_ends {
  if {$inst ne "" && [$inst getName] in $receivers} {
    lappend bad_ends [$inst getName]
  }
}
item [expr {[llength $bad_ends] == 0}] chain-ends \
  [expr {[llength $bad_ends] ? "chains end on crossing receivers: $bad_ends" : "no chain ends on a synchronizer's first stage"}]

# Give the verdict
if {$failures} {
  puts "Check: $failures failed"
  exit 1
}
puts "Check: all passed"
