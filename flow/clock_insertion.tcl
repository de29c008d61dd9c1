# Clock insertion delay

# Lengthen a clock's tree to the plan's mean insertion delay at the slow
# corner with delay cells between its port and the tree's root. The chain is
# common to every sink, so it moves no skew. A cell stays only if it brings
# the mean nearer the target; then the next smaller cell is tried.
source /opt/signoff/sdc.tcl

proc ::dpi_root_chain {port target_ns} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "clock_insertion: no port $port" }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set mean [mean_clock_arrival $port slow]
  puts "clock_insertion: $port mean arrival [format %.3f $mean] ns at the slow corner, target $target_ns"

  set added 0
  foreach name {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "clock_insertion: no cell $name" }
    while {$added < 20} {
      # Splice the cell in behind the port
      set net [$bterm getNet]
      set loads [$net getITerms]
      set inst [odb::dbInst_create $block $master "clock_insertion_${port}_$added"]
      set out [odb::dbNet_create $block "clock_insertion_${port}_net_$added"]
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
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      estimate_parasitics -placement
      set next [mean_clock_arrival $port slow]

      # Keep the cell only if it brings the mean nearer
      if {abs($next - $target_ns) < abs($mean - $target_ns)} {
        puts "clock_insertion: $port + $name, mean [format %.3f $next] ns"
        set mean $next
        incr added
        continue
      }
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      estimate_parasitics -placement
      break
    }
  }
  puts "clock_insertion: $port $added cells, mean arrival [format %.3f $mean] ns against $target_ns"
  return $mean
}
