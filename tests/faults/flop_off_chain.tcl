# deliberate test bug: one functional flop taken off its scan chain
# The scan shift check must fail on it, although it passes over the spare flops.

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set flop ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set flop $inst
      set next $iterm
      break
    }
  }
  if {$flop ne ""} {
    break
  }
}
if {$flop eq ""} {
  error "fault: no flop drives the next scan input directly"
}

# Join the chain around the flop and feed its scan input from its own data input
set scan_in [[$flop findITerm SI] getNet]
$next disconnect
$next connect $scan_in
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect [[$flop findITerm D] getNet]
puts "fault: [$flop getName] taken off its chain"
write_db $::env(STAGE_OUT)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL \
  FILLERxp5_ASAP7_75t_SL} $::env(RESULTS)/6_final.v
