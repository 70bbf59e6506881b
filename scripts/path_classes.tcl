# Setup paths by class

source [file join [file dirname [info script]] .. flow settings.tcl]
set limit [expr {[info exists ::env(PATH_LIMIT)] ? $::env(PATH_LIMIT) : 20000}]
set slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0}]
set report_file [file rootname $::env(STAGE_IN)]_classes.rpt
if {[info exists ::env(CLASS_REPORT)]} {
  set report_file $::env(CLASS_REPORT)
}

# Read the constraints, with the tree once it is built
set_routing_layers -signal $signal_layers -clock $clock_layers
set has_tree 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set has_tree 1
    break
  }
}
if {$has_tree} {
  set ::clock_tree_built 1
}
read_sdc $func_sdc
if {$has_tree} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# Name the class of one path
# The classes follow the path table of the 1.25 GHz grade in the specification. A path that none names is filed
# by the units at its two ends.
set classes {
  "scan_in to first flops"          {^scan_in}                                                   {}
  "last flops to scan_out"          {}                                                           {^scan_out}
  "ready inputs to output enables"  {^(rsp_ready|sr_ready)$}                                     {}
  "skid valid to output slices"     {u_mesh_port\.skid_valid}                                    {u_mesh_port\.g_output_slice}
  "reset synchronizer fan-out"      {reset_sync}                                                 {}
  "tag-table row clock gates"       {}                                                           {u_intake\.g_row\[\d+\]\.u_gate}
  "event counters"                  {}                                                           {u_ahb_regs\..*(count|event)}
  "macro inputs"                    {}                                                           {u_ram/}
  "CAM lookup to snoop append"      {u_pending_cam|u_snoop_queue}                                {u_snoop_queue}
}
proc path_class {start end} {
  foreach {name start_pattern end_pattern} $::classes {
    if {($start_pattern eq "" || [regexp $start_pattern $start]) && ($end_pattern eq "" || [regexp $end_pattern $end])} {
      return $name
    }
  }
  return "[unit_of $start] to [unit_of $end]"
}

# Name the unit of a pin, or the interface of a port
proc unit_of {name} {
  if {[regexp {^([a-z]+_)[^./]*$} $name -> prefix]} {
    return "${prefix} ports"
  }
  return [lindex [split $name ./] 0]
}

# Collect the endpoints below the slack bound
set worst [dict create]
set count [dict create]
set example [dict create]
set paths [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -slack_max $slack_max \
  -sort_by_slack]
foreach path $paths {
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set class [path_class $start $end]
  dict incr count $class
  if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
    dict set worst $class $slack
    dict set example $class "$start -> $end"
  }
}
puts "Classes: [llength $paths] setup endpoints below $slack_max ps in $::env(STAGE_IN)"

# Write the table, worst class first
set rows {}
dict for {class slack} $worst {
  lappend rows [list $class $slack [dict get $count $class] [dict get $example $class]]
}
set output [open $report_file w]
foreach channel [list stdout $output] {
  puts $channel [format "%-36s %9s %9s  %s" class "worst ps" endpoints "worst path"]
  foreach row [lsort -real -index 1 $rows] {
    lassign $row class slack endpoints path
    puts $channel [format "%-36s %9.1f %9d  %s" $class $slack $endpoints $path]
  }
}
close $output
puts "Classes: report in $report_file"
