# deliberate test bug: one spare gate moved by two sites
# The spare check must fail on it.

read_db $::env(STAGE_IN)
set inst [[ord::get_db_block] findInst spare_g10_xor]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 108}] $y
$inst setPlacementStatus FIRM
puts "fault: moved [$inst getName] from $x to [expr {$x + 108}]"
write_db $::env(STAGE_OUT)
