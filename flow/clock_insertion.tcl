# Clock insertion delay

# Lengthen a clock's tree to the plan's mean insertion delay at the slow
# corner with delay cells between its port and the tree's root. The chain is
# common to every sink, so it moves no skew. A strong buffer drives the root,
# so that each delay cell drives one small input and adds a predictable
# delay. A delay cell stays only if it brings the mean nearer the target;
# then the next smaller cell is tried.
source /opt/signoff/sdc.tcl

# Splice a cell in right behind a port, and return it
proc ::dpi_splice {bterm name label} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "clock_insertion: no cell $name" }
  set net [$bterm getNet]
  set loads [$net getITerms]
  set inst [odb::dbInst_create $block $master $label]
  set out [odb::dbNet_create $block "${label}_net"]
  $out setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    switch [$mterm getSigType] {
      POWER   { $iterm connect [$block findNet VDD] }
      GROUND  { $iterm connect [$block findNet VSS] }
      default { $iterm connect [expr {[$mterm getIoType] eq "INPUT" ? $net : $out}] }
    }
  }
  set box [$bterm getBBox]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
  estimate_parasitics -placement
  return $inst
}

# Take a spliced cell out again
proc ::dpi_unsplice {bterm inst} {
  set net [$bterm getNet]
  set out [[$inst findITerm X] getNet]
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
  estimate_parasitics -placement
}

proc ::dpi_root_chain {port target_ns} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} { error "clock_insertion: no port $port" }
  set mean [mean_clock_arrival $port slow]
  puts "clock_insertion: $port mean arrival [format %.3f $mean] ns at the slow corner, target $target_ns"

  # Drive the root from a strong buffer
  ::dpi_splice $bterm sg13g2_buf_16 clock_insertion_${port}_root
  set mean [mean_clock_arrival $port slow]
  puts "clock_insertion: $port + root driver, mean [format %.3f $mean] ns"

  set added 0
  foreach name {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1} {
    while {$added < 20} {
      set inst [::dpi_splice $bterm $name clock_insertion_${port}_$added]
      set next [mean_clock_arrival $port slow]
      if {abs($next - $target_ns) >= abs($mean - $target_ns)} {
        ::dpi_unsplice $bterm $inst
        break
      }
      puts "clock_insertion: $port + $name, mean [format %.3f $next] ns"
      set mean $next
      incr added
    }
  }
  puts "clock_insertion: $port root driver and $added delay cells, mean arrival [format %.3f $mean] ns against $target_ns"
  return $mean
}
