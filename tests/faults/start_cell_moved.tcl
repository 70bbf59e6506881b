# deliberate test bug: one start cell of the ECO moved by one site
# The ECO stage's start-cell check must fail on it.

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match u_intake.* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 54}] $y
    puts "fault: moved [$inst getName] from $x to [expr {$x + 54}]"
    break
  }
}
write_db $::env(STAGE_OUT)
