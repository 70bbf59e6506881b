# deliberate test bug: one line-data pin moved along its edge
# The floorplan check must fail on it.

read_db $::env(STAGE_IN)
set bpin [lindex [[[ord::get_db_block] findBTerm {rsp_data[100]}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {$x0 + 192}] $y0 [expr {$x1 + 192}] $y1
puts "fault: moved rsp_data\[100\] from x [expr {($x0 + $x1) / 2}] by 192 units"
write_db $::env(STAGE_OUT)
