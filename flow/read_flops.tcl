# Read-data flops

# Move the flop behind each SRAM output pin to just outside the SRAM's halo,
# in front of that pin, because the read access leaves it about half a
# nanosecond. Detailed placement then legalizes them there.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set bbox [$inst getBBox]
  set halo [$inst getHalo]
  set row [[[lindex [$block getRows] 0] getSite] getHeight]
  if {[$inst getOrient] eq "MX"} {
    set y [expr {[$bbox yMax] + [$halo yMax] + $row}]
  } else {
    set y [expr {[$bbox yMin] - [$halo yMin] - 2 * $row}]
  }
  foreach iterm [$inst getITerms] {
    if {![string match *DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {![$load isInputSignal] || ![[$flop getMaster] isSequential]} continue
      set x [expr {([$pin xMin] + [$pin xMax] - [[$flop getMaster] getWidth]) / 2}]
      $flop setLocation $x $y
      incr moved
    }
  }
}
puts "place: $moved read-data flops moved to their SRAM pins"
