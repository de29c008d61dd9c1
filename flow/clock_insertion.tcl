# Clock insertion delay
#
# The plan gives both clocks a mean insertion delay of 2.7 ns at the slow
# corner, measured over the registers (SRAMs left out, as the port budgets
# count it). The tree builder makes a shorter tree, so this script adds a
# chain of delay cells between each clock port and the tree's root. The chain
# is common to every sink, so it moves no skew. Each cell is measured as it is
# added: delay gates while the gap is larger than the last one's delay, then
# buffers, and it stops when the next cell would overshoot by more than it
# closes.

source /opt/signoff/sdc.tcl

proc ::dpi_root_chain {port target_ns} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "clock_insertion: no port $port" }
  set x [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]
  set y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
  set cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
  set index 0
  set added 0
  set mean [mean_clock_arrival $port slow]
  puts "clock_insertion: $port mean arrival [format %.3f $mean] ns at the slow corner before the chain"
  while {$index < [llength $cells]} {
    set name [lindex $cells $index]
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "clock_insertion: no cell $name" }
    # Splice the cell in right behind the port: the port's net now feeds
    # only the new cell, whose output takes every earlier load.
    set net [$bterm getNet]
    set inst [odb::dbInst_create $block $master "clock_insertion_${port}_$added"]
    set out [odb::dbNet_create $block "clock_insertion_${port}_net_$added"]
    $out setSigType CLOCK
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $out
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      switch [$mterm getSigType] {
        POWER  { $iterm connect [$block findNet VDD] }
        GROUND { $iterm connect [$block findNet VSS] }
        default {
          if {[$mterm getIoType] eq "INPUT"} { $iterm connect $net } else { $iterm connect $out }
        }
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    estimate_parasitics -placement
    set before $mean
    set mean [mean_clock_arrival $port slow]
    set step [expr {$mean - $before}]
    set gap [expr {$target_ns - $mean}]
    incr added
    puts "clock_insertion: $port + $name ([format %.3f $step] ns): mean [format %.3f $mean] ns"
    # Take the next smaller cell once this one would overshoot by more than
    # it would close.
    while {$index < [llength $cells] && $gap < $step / 2} {
      incr index
      # A smaller cell's delay is not known until it is tried; half the
      # current step is the guess.
      set step [expr {$step / 2}]
    }
    if {$added > 40} { error "clock_insertion: $port took more than 40 cells" }
  }
  puts "clock_insertion: $port $added cells, mean arrival [format %.3f $mean] ns against $target_ns"
  return $mean
}
