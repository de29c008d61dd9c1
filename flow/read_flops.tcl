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

    # Follow the buffers that global placement's repair put on the pin, and
    # bring them along, or the flop behind them stays where they pulled it.
    set nets [list [$iterm getNet]]
    while {[llength $nets]} {
      set next {}
      foreach net $nets {
        foreach load [$net getITerms] {
          set cell [$load getInst]
          if {![$load isInputSignal]} continue
          set master [$cell getMaster]
          if {![$master isSequential] && ![string match sg13g2_buf_* [$master getName]]} continue
          set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
          $cell setLocation $x $y
          if {[$master isSequential]} {
            incr moved
          } else {
            set out [[$cell findITerm X] getNet]
            if {$out ne "NULL"} { lappend next $out }
          }
        }
      }
      set nets $next
    }
  }
}
puts "place: $moved read-data flops moved to their SRAM pins"
