# Heron-DIR scan flop swap

source [file join [file dirname [info script]] settings.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Swap every flop for its scan twin
# The kit's twin has two more pins, so each flop is rebuilt under its own name with D, CLK and QN on their old nets.
# SI stays open here and is stitched after global placement, when the chains can follow the flops' locations. The kit
# has no scan flop with an asynchronous reset, so the reset synchronizers, the only such flops, stay as they are.
set flops {}
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![$master isSequential] || [string match ICG* $name] || [$master isBlock]} {
    continue
  }
  if {[dict exists $scan_twins $name]} {
    lappend flops $inst
  } else {
    lappend kept "[$inst getName] ($name)"
  }
}
set swapped 0
foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan: $swapped flops swapped to scan flops"
puts "Scan: [llength $kept] flops kept without scan"
foreach line $kept {
  puts "Scan:   $line"
}

# Refuse a kept flop outside the reset synchronizers
foreach line $kept {
  if {![string match "*DFFASRHQN*" $line]} {
    error "Flop without a scan twin outside the reset synchronizers: $line"
  }
}

# Join the new flops to the supply nets
global_connect

write_db $::env(STAGE_OUT)
