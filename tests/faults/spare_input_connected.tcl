# deliberate test bug: one spare input moved from its tie onto a functional net
# The spare check must fail on it.

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set net [[[$block findBTerm rst_core_n] getNet] getName]
set inst [$block findInst spare_g20_nand_0]
set iterm [$inst findITerm A]
set tie [$iterm getNet]
$inst setDoNotTouch 0
$tie setDoNotTouch 0
$iterm disconnect
$iterm connect [$block findNet $net]
$inst setDoNotTouch 1
$tie setDoNotTouch 1
puts "fault: spare_g20_nand_0/A connected to $net"
write_db $::env(STAGE_OUT)
