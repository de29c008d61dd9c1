# Deliberate test bug: clock u_rule0's SRAM from the leaf clock net of one of its read flops

source flow/sram_clocks.tcl
set block [ord::get_db_block]
set sram [$block findInst u_rule0.u_macro]
set clock_pin [$sram findITerm A_CLK]

# Find a read flop with a clock pin
set leaf ""
foreach flop [::dpi_read_flops $sram A] {
  set pin [$flop findITerm CLK]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
    set leaf [$pin getNet]
    break
  }
}

# Move the SRAM clock pin onto that leaf net
$clock_pin disconnect
$clock_pin connect $leaf
puts "fault: u_rule0.u_macro/A_CLK now on [$leaf getName] beside [$flop getName]"
