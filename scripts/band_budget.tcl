# Band budget

# Read the layout
# BUDGET_CELLS names the database whose placed cells are counted, and STAGE_IN the one whose rows are counted, so the
# released placement can be set against the rows of another outline.
read_db $::env(BUDGET_CELLS)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Find the bands of one layout
# The west band lies west of the metadata column's channel, the south and north bands below and above the line-buffer
# stack, and the channels and the street are the rest of the stack.
proc find_bands {block} {
  set meta ""
  set bank0_top 0
  set bank1_bottom ""
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[regexp {u_line_buffer.u_meta_b1.u_ram$} $name]} {
      set meta $box
    }
    if {[regexp {u_line_buffer.u_(data|meta)_b0} $name]} {
      set bank0_top [expr {max($bank0_top, [$box yMax])}]
    }
    if {[regexp {u_line_buffer.u_(data|meta)_b1} $name]} {
      set bottom [$box yMin]
      set bank1_bottom [expr {$bank1_bottom eq "" ? $bottom : min($bank1_bottom, $bottom)}]
    }
  }
  set channel [expr {224 * 54}]
  return [list [expr {[$meta xMin] - $channel}] $bank1_bottom $bank0_top]
}

proc band_of {x y bands} {
  lassign $bands west_edge south_edge north_edge
  if {$x < $west_edge} {
    return west
  } elseif {$y < $south_edge} {
    return south
  } elseif {$y >= $north_edge} {
    return north
  }
  return channels
}

proc value {dictionary key} {
  return [expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : 0.0}]
}

# Give every cell a unit
# Registers and macros carry their unit in their names. The flat netlist's gates do not, so a gate takes the unit of
# the nearest register or macro that it drives, and a gate that drives none that of the nearest one driving it.
set unit_of [dict create]
set frontier {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} {
    continue
  } elseif {[string match TAPCELL* $master]} {
    dict set unit_of $name taps
  } elseif {[regexp {^spare_g} $name]} {
    dict set unit_of $name spares
  } elseif {[regexp {^clk(buf|load|inv)?_} $name] && ![[$inst getMaster] isSequential]} {
    dict set unit_of $name clock_tree
  } elseif {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    dict set unit_of $name $unit
    lappend frontier $inst
  }
}
foreach direction {backward forward} {
  set current $frontier
  while {[llength $current]} {
    set next {}
    foreach inst $current {
      set unit [dict get $unit_of [$inst getName]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
          continue
        }
        if {($direction eq "backward") != [$iterm isInputSignal]} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {![dict exists $unit_of [$neighbour getName]] && ![[$neighbour getMaster] isBlock]} {
            dict set unit_of [$neighbour getName] $unit
            lappend next $neighbour
          }
        }
      }
    }
    set current $next
  }
  set frontier {}
  foreach inst [$block getInsts] {
    if {[dict exists $unit_of [$inst getName]]} {
      lappend frontier $inst
    }
  }
}

# Add up the placed cells by band and unit
set band_names {west south north channels}
set bands [find_bands $block]
set area [dict create]
set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match FILLER* [$master getName]] || ![$inst isPlaced]} {
    continue
  }
  set unit [expr {[dict exists $unit_of [$inst getName]] ? [dict get $unit_of [$inst getName]] : "top"}]
  if {$unit ni $units} {
    lappend units $unit
  }
  set box [$inst getBBox]
  set band [band_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $bands]
  dict set area $band,$unit [expr {[value $area $band,$unit] + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set units [lsort $units]

# Add one row to the band totals
# A row that crosses the west band's edge is split there, so each band gets the part that lies in it.
proc add_row {rows x y width height bands dbu} {
  set west_edge [lindex $bands 0]
  set middle [expr {$y + $height / 2}]
  set west_part [expr {max(0, min($x + $width, $west_edge) - $x)}]
  set east_part [expr {$width - $west_part}]
  if {$west_part > 0} {
    dict set rows west [expr {[value $rows west] + $west_part * double($height) / $dbu / $dbu}]
  }
  if {$east_part > 0} {
    set band [band_of [expr {$x + $west_part + $east_part / 2}] $middle $bands]
    dict set rows $band [expr {[value $rows $band] + $east_part * double($height) / $dbu / $dbu}]
  }
  return $rows
}

# Add up the rows by band
# Rows are cut around the macros and their halos, so their area is what each band keeps for cells.
proc row_area {block bands dbu} {
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [add_row $rows [$box xMin] [$box yMin] [$box dx] [$box dy] $bands $dbu]
  }
  return $rows
}
set cell_rows [row_area $block $bands $dbu]
set cell_core [[$block getCoreArea] dy]
puts [format "Budget: cells from %s, core %.2f um tall" $::env(BUDGET_CELLS) [expr {$cell_core / $dbu}]]

# Add up another outline's rows
# BUDGET_ROWS names the floorplan DEF of that outline, from which the rows and the line-buffer macros are read.
set target_rows $cell_rows
if {[info exists ::env(BUDGET_ROWS)]} {
  set handle [open $::env(BUDGET_ROWS)]
  set rows [dict create]
  set meta_x ""
  set bank0_top 0
  set bank1_bottom ""
  set row_boxes {}
  set line_height [expr {42.0 * $dbu}]
  while {[gets $handle line] >= 0} {
    if {[regexp {^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0} $line -> x y count step]} {
      lappend row_boxes [list $x $y [expr {$count * $step}] 270]
    } elseif {[regexp {u_line_buffer.u_(data|meta)_b(\d)\S*.u_ram fakeram_256x64 \+ \S+ \( (\d+) (\d+) \)} $line -> kind bank x y]} {
      if {$kind eq "meta"} {
        set meta_x $x
      }
      if {$bank == 0} {
        set bank0_top [expr {max($bank0_top, $y + $line_height)}]
      } else {
        set bank1_bottom [expr {$bank1_bottom eq "" ? $y : min($bank1_bottom, $y)}]
      }
    }
  }
  close $handle
  set target_bands [list [expr {$meta_x - 224 * 54}] $bank1_bottom $bank0_top]
  set target_rows [dict create]
  foreach box $row_boxes {
    lassign $box x y width height
    set target_rows [add_row $target_rows $x $y $width $height $target_bands $dbu]
  }
  puts "Budget: rows from $::env(BUDGET_ROWS)"
}

# Report the area of each unit in each band
puts [format "%-16s %10s %10s %10s %10s" unit {*}$band_names]
foreach unit $units {
  set line [format "%-16s" $unit]
  foreach band $band_names {
    append line [format " %10.1f" [value $area $band,$unit]]
  }
  puts $line
}

# Report each band's fill against both sets of rows
set line_total [format "%-16s" total]
set line_rows [format "%-16s" rows]
set line_fill [format "%-16s" fill]
set line_target [format "%-16s" target_rows]
set line_projected [format "%-16s" projected_fill]
foreach band $band_names {
  set total 0.0
  foreach unit $units {
    set total [expr {$total + [value $area $band,$unit]}]
  }
  set rows [value $cell_rows $band]
  set kept [value $target_rows $band]
  append line_total [format " %10.1f" $total]
  append line_rows [format " %10.1f" $rows]
  append line_fill [format " %9.1f%%" [expr {$rows > 0 ? 100.0 * $total / $rows : 0.0}]]
  append line_target [format " %10.1f" $kept]
  append line_projected [format " %9.1f%%" [expr {$kept > 0 ? 100.0 * $total / $kept : 0.0}]]
}
foreach line [list $line_total $line_rows $line_fill $line_target $line_projected] {
  puts $line
}
