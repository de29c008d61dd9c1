# Deliberate test bug: move one clock tree buffer of the ECO database by ten sites

set block [ord::get_db_block]
set site [[[lindex [$block getRows] 0] getSite] getWidth]

# Take the first clock buffer that the tree builder named
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} break
}
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 10 * $site}] $y
puts "fault: moved clock cell [$inst getName] from ($x, $y) by [expr {10 * $site}] database units"
