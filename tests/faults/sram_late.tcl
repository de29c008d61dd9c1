# Deliberate test bug: clock u_rule0's SRAM from the leaf buffer of one of its read flops

set block [ord::get_db_block]
set sram [$block findInst u_rule0.u_macro]
set clock_pin [$sram findITerm A_CLK]

# Find a read-data flop and its clock net
set flop ""
foreach iterm [$sram getITerms] {
  if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
  foreach load [[$iterm getNet] getITerms] {
    if {[[[$load getInst] getMaster] isSequential]} { set flop [$load getInst] }
  }
  if {$flop ne ""} break
}
set leaf [[$flop findITerm CLK] getNet]

# Move the SRAM clock pin onto that leaf net
$clock_pin disconnect
$clock_pin connect $leaf
puts "fault: u_rule0.u_macro/A_CLK now on [$leaf getName] beside [$flop getName]"
