# Deliberate test bug: move the read flop of u_rule0's A_DOUT[0] 300 um west

set block [ord::get_db_block]
set pin [[$block findInst u_rule0.u_macro] findITerm {A_DOUT[0]}]
foreach load [[$pin getNet] getITerms] {
  set flop [$load getInst]
  if {![$load isInputSignal] || ![[$flop getMaster] isSequential]} continue
  lassign [$flop getLocation] x y
  $flop setLocation [expr {$x - 300 * [$block getDbUnitsPerMicron]}] $y
  puts "fault: [$flop getName] moved 300 um west of u_rule0.u_macro/A_DOUT\[0\]"
}
