# Heron-DIR spare cells

# Kinds of one group, with their masters, in three rows around the group's centre
set spare_rows {
  {flop_0 SDFHx1 flop_1 SDFHx1}
  {nand_0 NAND2x1 nand_1 NAND2x1 nor_0 NOR2x1 nor_1 NOR2x1 and_or_invert AOI22x1 or_and_invert OAI22x1}
  {xor XOR2x1 inverter_0 INVx2 inverter_1 INVx2 buffer_0 BUFx4 buffer_1 BUFx4 tie_low TIELOx1 tie_high TIEHIx1}
}
set spare_masters [dict create]
foreach spare_row $spare_rows {
  foreach {kind master} $spare_row {
    dict set spare_masters $kind ${master}_ASAP7_75t_L
  }
}

# Bound on the distance from a row site to the nearest complete group, in um
set spare_limit 20.0
set spare_script [file normalize [file join [file dirname [info script]] .. scripts spares.py]]

# Name a spare
proc spare_name {group kind} {
  return "spare_g${group}_$kind"
}

proc spare_kind {name} {
  if {[regexp {^spare_g(\d+)_(\w+)$} $name -> group kind] && [dict exists $::spare_masters $kind]} {
    return [list $group $kind]
  }
  return ""
}

proc is_spare {inst} {
  return [expr {[spare_kind [$inst getName]] ne ""}]
}

# Read the used spares
# An eco2 level's ECO stage lists the spares that it connected, one name a line, in the file that USED_SPARES names.
# A list that is named but cannot be read stops the caller, because a used flop would otherwise be passed over.
proc used_spare_list {} {
  if {[info exists ::env(USED_SPARES)]} {
    return $::env(USED_SPARES)
  }
  return ""
}

proc read_used_spares {path} {
  set used [dict create]
  if {$path eq ""} {
    return $used
  }
  if {[catch {open $path} input]} {
    error "Spares: used-spare list $path cannot be read: $input"
  }
  while {[gets $input line] >= 0} {
    set name [string trim $line]
    if {$name eq "" || [string index $name 0] eq "#"} {
      continue
    }
    if {[spare_kind $name] eq ""} {
      close $input
      error "Spares: used-spare list $path names $name, which is no spare"
    }
    dict set used $name 1
  }
  close $input
  return $used
}

# Write the rows for the cover and the distance figure
proc write_spare_rows {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set output [open $path w]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [$row getSite]
    puts $output [format "%.4f %.4f %.4f %d %.4f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [expr {[$row getSpacing] / double($dbu)}] [$row getSiteCount] [expr {[$site getHeight] / double($dbu)}]]
  }
  close $output
}

# Create the groups at the cover's centres
# Every input is tied to the group's own TIELO, the flops' D, SI, SE and CLK too, so that a spare flop is no clock
# sink and never toggles. Outputs stay unconnected. Gates, ties and the tie net are set do-not-touch, and the flops are
# left free, because a do-not-touch flop stops the clock tree builder.
proc create_spare_groups {centres} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [expr {round(0.27 * $dbu)}]
  set group 0
  foreach centre $centres {
    lassign $centre centre_x centre_y
    set cells {}
    set row_offset 1
    foreach spare_row $::spare_rows {
      set width 0
      foreach {kind master} $spare_row {
        set width [expr {$width + [[$db findMaster [dict get $::spare_masters $kind]] getWidth]}]
      }
      set x [expr {round($centre_x * $dbu) - $width / 2}]
      set y [expr {round($centre_y * $dbu) - $row_height / 2 + $row_offset * $row_height}]
      foreach {kind master} $spare_row {
        set inst [odb::dbInst_create $block [$db findMaster [dict get $::spare_masters $kind]] [spare_name $group $kind]]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + [[$inst getMaster] getWidth]}]
        dict set cells $kind $inst
      }
      incr row_offset -1
    }

    # Tie the inputs
    set tie_net [odb::dbNet_create $block "spare_g${group}_low"]
    [[dict get $cells tie_low] findITerm L] connect $tie_net
    dict for {kind inst} $cells {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      if {![string match flop_* $kind]} {
        $inst setDoNotTouch 1
      }
    }
    $tie_net setDoNotTouch 1
    incr group
  }
  return $group
}

# Fix the spares in place
# FIRM cells stay where they are through every later legalization, which moves PLACED cells only.
proc fix_spares {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_spare $inst]} {
      $inst setPlacementStatus FIRM
    }
  }
}

# Write the spare list
# With a used-spare list, two more columns mark each used spare and each group that is no longer complete, so that the
# next fix maps onto neither.
proc write_spare_list {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set used_list [used_spare_list]
  set used [read_used_spares $used_list]
  set broken [dict create]
  foreach name [dict keys $used] {
    dict set broken [lindex [spare_kind $name] 0] 1
  }
  set lines {}
  foreach inst [$block getInsts] {
    set found [spare_kind [$inst getName]]
    if {$found eq ""} {
      continue
    }
    lassign $found group kind
    lassign [$inst getLocation] x y
    set line [list $group [$inst getName] [[$inst getMaster] getName] [format %.3f [expr {$x / double($dbu)}]] \
      [format %.3f [expr {$y / double($dbu)}]] [$inst getOrient]]
    if {$used_list ne ""} {
      lappend line [expr {[dict exists $used [$inst getName]] ? "yes" : "no"}] \
        [expr {[dict exists $broken $group] ? "no" : "yes"}]
    }
    lappend lines $line
  }
  set output [open $path w]
  if {$used_list eq ""} {
    puts $output "instance,master,x_um,y_um,orientation"
  } else {
    puts $output "instance,master,x_um,y_um,orientation,used,group_complete"
  }
  foreach line [lsort -integer -index 0 [lsort -index 1 $lines]] {
    puts $output [join [lrange $line 1 end] ,]
  }
  close $output
}

# Check the spares
# Fails on a missing, moved, resized, connected or unprotected spare, and on a row site beyond the bound from the
# nearest complete group. The reference is the spare list written when the place stage fixed them.
# On an eco2 level the used spares are functional cells. They may be connected and unprotected but must neither move
# nor change master, a group is complete only while none of its cells is used, and the distance is reported without
# the bound, which the metal-only ECO may raise.
proc check_spares {label reference} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set used_list [used_spare_list]
  set used [read_used_spares $used_list]
  set faults {}
  set groups [dict create]
  set masters [dict create]
  foreach inst [$block getInsts] {
    set found [spare_kind [$inst getName]]
    if {$found eq ""} {
      if {[string match spare_* [$inst getName]]} {
        lappend faults "[$inst getName] is named as a spare of no known kind"
      }
      continue
    }
    lassign $found group kind
    dict set groups $group $kind $inst
    dict incr masters [[$inst getMaster] getName]
  }
  foreach name [dict keys $used] {
    if {[$block findInst $name] eq "NULL"} {
      lappend faults "used-spare list names $name, which is not in the design"
    }
  }

  # Compare with the reference list
  set expected [dict create]
  if {$reference ne ""} {
    if {![file exists $reference]} {
      error "Spares: reference list $reference is missing"
    }
    set input [open $reference]
    gets $input
    while {[gets $input line] >= 0} {
      lassign [split $line ,] name master x y orientation
      dict set expected $name [list $master $x $y $orientation]
    }
    close $input
    if {[dict size $expected] == 0} {
      error "Spares: reference list $reference holds no spare"
    }
    dict for {name entry} $expected {
      lassign $entry master x y orientation
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend faults "$name is missing"
        continue
      }
      lassign [$inst getLocation] at_x at_y
      set at_x [format %.3f [expr {$at_x / double($dbu)}]]
      set at_y [format %.3f [expr {$at_y / double($dbu)}]]
      if {$at_x ne $x || $at_y ne $y || [$inst getOrient] ne $orientation} {
        lappend faults "$name moved from ($x, $y) $orientation to ($at_x, $at_y) [$inst getOrient]"
      }
    }
    dict for {group kinds} $groups {
      dict for {kind inst} $kinds {
        if {![dict exists $expected [$inst getName]]} {
          lappend faults "[$inst getName] is not in the reference list"
        }
      }
    }
  }

  # Check each group's cells, ties and protection
  set complete {}
  set broken {}
  dict for {group kinds} $groups {
    set whole 1
    set unused 1
    dict for {kind master} $::spare_masters {
      if {![dict exists $kinds $kind]} {
        lappend faults "[spare_name $group $kind] is missing"
        set whole 0
        continue
      }
      set inst [dict get $kinds $kind]
      if {[[$inst getMaster] getName] ne $master} {
        lappend faults "[$inst getName] is [[$inst getMaster] getName], not $master"
        set whole 0
      }
      if {[dict exists $used [$inst getName]]} {
        set unused 0
        continue
      }
      if {[$inst getPlacementStatus] ne "FIRM"} {
        lappend faults "[$inst getName] is [$inst getPlacementStatus], not FIRM"
      }
      if {![string match flop_* $kind] && ![$inst isDoNotTouch]} {
        lappend faults "[$inst getName] is not do-not-touch"
      }
    }
    if {!$unused} {
      lappend broken $group
    }
    if {!$whole} {
      continue
    }
    set tie [[dict get $kinds tie_low] findITerm L]
    set tie_net [$tie getNet]
    if {$tie_net eq "NULL"} {
      lappend faults "[spare_name $group tie_low] drives no net"
      continue
    }
    if {![$tie_net isDoNotTouch]} {
      lappend faults "tie net [$tie_net getName] is not do-not-touch"
    }
    if {[llength [$tie_net getBTerms]] > 0} {
      lappend faults "tie net [$tie_net getName] reaches a port"
    }
    foreach iterm [$tie_net getITerms] {
      set inst [$iterm getInst]
      set found [spare_kind [$inst getName]]
      if {$found eq "" || [lindex $found 0] ne $group} {
        lappend faults "tie net [$tie_net getName] reaches [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    dict for {kind inst} $kinds {
      if {[dict exists $used [$inst getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          if {[$iterm getNet] ne $tie_net} {
            set net [$iterm getNet]
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
          }
        } elseif {[$iterm isOutputSignal] && $kind ne "tie_low" && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
          if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
          }
        }
      }
    }
    if {$unused} {
      lappend complete $group
    }
  }

  # Measure the spread
  set work [file join $::env(RESULTS) spares_work]
  file mkdir $work
  write_spare_rows $work/rows.txt
  set output [open $work/cells.txt w]
  foreach group $complete {
    dict for {kind inst} [dict get $groups $group] {
      set box [$inst getBBox]
      puts $output [format "g%s %.4f %.4f" $group [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  close $output
  set over_bound 0
  if {[catch {exec python3 $::spare_script distance --rows $work/rows.txt --cells $work/cells.txt \
      --limit $::spare_limit} spread options]} {
    if {$used_list ne "" && [lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS" &&
        [regexp {^spares: .* [1-9]\d* sites beyond} $spread]} {
      set spread [lindex [split $spread \n] 0]
      set over_bound 1
    } else {
      lappend faults "spread: $spread"
    }
  }

  # Report
  set summary {}
  foreach master [lsort [dict keys $masters]] {
    lappend summary "$master [dict get $masters $master]"
  }
  puts "Spares ($label): [dict size $groups] groups, [llength $complete] complete; [join $summary {, }]"
  puts "Spares ($label): $spread"
  if {$used_list ne ""} {
    puts "Spares ($label): [dict size $used] used spares from $used_list, groups no longer complete:\
      [expr {[llength $broken] ? [join [lsort -integer $broken] {, }] : "none"}]"
    if {$over_bound} {
      puts "Spares ($label): the largest distance is over $::spare_limit um, which the metal-only ECO may leave"
    }
  }
  if {[dict size $groups] == 0} {
    lappend faults "no spare group found"
  }
  if {[llength $faults] > 0} {
    foreach fault [lrange $faults 0 19] {
      puts "Spares ($label): $fault"
    }
    error "Spare check failed at $label: [llength $faults] faults"
  }
  puts "Spares ($label): check passed"
}
