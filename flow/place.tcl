# Heron-DIR placement and scan stitching

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] spares.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the functional constraints
read_sdc $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place globally
global_placement -timing_driven -density 0.62

# Find the clock port behind a clock pin
# The walk goes up through clock gates, buffers and inverters to the port.
proc clock_port {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set pin [[$input getMTerm] getName]
        if {$pin eq "CLK" || $pin eq "A"} {
          set next $input
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
}

# Sort the scan flops by clock
set domain_flops [dict create clk_core {} clk_fab {}]
set domain_of [dict create]
# Spare flops are passed over, because they are on no chain until an ECO uses them.
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [is_spare $inst]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $domain_flops $clock]} {
    error "Scan flop [$inst getName] has no clk_core or clk_fab root (found '$clock')"
  }
  dict lappend domain_flops $clock $inst
  dict set domain_of [$inst getName] $clock
}
puts "Scan: [llength [dict get $domain_flops clk_core]] clk_core flops, [llength [dict get $domain_flops clk_fab]] clk_fab flops"

# Tell whether a flop receives a crossing
# A synchronizer's first stage takes its D from a flop of the other clock, at most a few gates back (the synchronous
# reset gate). Such a flop must never end a chain, because the scan output would then follow an asynchronous input.
proc receives_crossing {inst domain_of} {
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
        set name [$driver getName]
        if {[dict exists $domain_of $name]} {
          if {[dict get $domain_of $name] ne $own} {
            return 1
          }
          continue
        }
        if {[[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return 0
}

# Order flops along a serpentine
# Strips of 20 rows are walked east and west in turn from the south edge, so that neighbours in the order are
# neighbours on the die.
proc serpentine {flops strip} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int($y / $strip)}]
    set along [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Join one chain
# The kit's scan flop has only QN, so every stage inverts, and a shift test must expect that.
proc stitch {block chain flops} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }

  # Replace the tie on the scan output
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    foreach iterm [$old getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    odb::dbNet_destroy $old
  }
}

# Cut the core flops into sixteen balanced chains
# Reset synchronizers are not scan flops and are therefore left out. A chain that would end on a crossing receiver
# ends instead on the nearest earlier flop that is not one.
set strip [expr {20 * 0.27 * $dbu}]
set core_order [serpentine [dict get $domain_flops clk_core] $strip]
set core_count [llength $core_order]
set chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  set first [expr {$chain * $core_count / 16}]
  set last [expr {($chain + 1) * $core_count / 16 - 1}]
  lappend chains [lrange $core_order $first $last]
}
lappend chains [serpentine [dict get $domain_flops clk_fab] $strip]
for {set chain 0} {$chain < 17} {incr chain} {
  set flops [lindex $chains $chain]
  set end [expr {[llength $flops] - 1}]
  while {$end > 0 && [receives_crossing [lindex $flops $end] $domain_of]} {
    incr end -1
  }
  if {$end < [llength $flops] - 1} {
    set flops [concat [lreplace $flops $end $end] [list [lindex $flops $end]]]
  }
  stitch $block $chain $flops
  puts "Scan: chain $chain has [llength $flops] flops, ends on [[lindex $flops end] getName]"
}

# Add the spare groups
# The groups are placed by a cover of the rows, so that every row site lies within 20 um of a whole group. The cover
# reaches each row point within 16.5 um of a group's centre, which leaves 1.3 um for the group's own size, 0.5 um for
# the spacing of the points and 1.7 um for legalization.
set spare_work $::env(RESULTS)/spares_work
file mkdir $spare_work
write_spare_rows $spare_work/rows.txt
exec python3 $spare_script cover --rows $spare_work/rows.txt --radius 16.5 --out $spare_work/centres.txt >@ stdout
set input [open $spare_work/centres.txt]
set centres [split [string trim [read $input]] \n]
close $input
puts "Spares: [create_spare_groups $centres] groups created"

# Buffer the ports and repair slew and load
# The case analysis on scan_en is lifted for the repair, because a net held constant keeps all its loads otherwise, and
# scan_en reaches every scan flop and clock gate.
estimate_parasitics -placement
buffer_ports
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Legalize
detailed_placement
check_placement -verbose

# Fix the spares and list them
fix_spares
write_spare_list $::env(RESULTS)/4_place.spares.csv
check_spares place ""

# Report timing at the slow corner
estimate_parasitics -placement
set timing_report $::env(RESULTS)/4_place_timing.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1 > $timing_report
report_tns -digits 1 >> $timing_report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -digits 1 >> $timing_report
report_checks -path_delay max -group_path_count 3 -sort_by_slack -digits 1
puts "Timing: report in $timing_report"

# Write the placed design
# The netlist leaves out the taps, which have no logic view.
write_db $::env(STAGE_OUT)
write_def $::env(RESULTS)/4_place.def
write_verilog -remove_cells [list $tap_master] $::env(RESULTS)/4_place.v
