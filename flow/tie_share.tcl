# Tie cells shared between nearby loads

# The floorplan step gives each tied pin a tie cell of its own
# (repair_tie_fanout): 7,769 cells of 7.26 um2 in run r33's placement, 4.8%
# of its cell area and 1.2 points of utilization, 5,648 of them on the
# reset pins of flops that have no reset. Once placement is repaired, each
# tie cell takes over the loads of other tie cells of its kind that lie
# within the given distance, up to the given number of loads, and those
# cells are removed where they stand, so no other cell moves. The kit's tie
# cells carry no fanout or capacitance limit, so the count follows the
# kit's general fanout limit of 8.
#
# On r33's repaired placement this kept 1,233 of the 7,769 tie cells and
# took utilization from 53.4% to 52.4%, with setup as before (-0.49 ns,
# TNS -11.7 ns). Run right after global placement instead, ahead of design
# repair and legalization, it gave the same utilization but -0.64 ns and
# TNS -31.5 ns after repair.
#
# A tie cell whose net reaches a port is left as it is. A first version
# that did not look for ports removed the tie cells of vd_data[16] and [17]
# with their nets, and the two ports with them; sign-off's early sdc check
# then failed on 16 outputs of vd_data without load. The port count is now
# checked after the sharing; on r33's placement that version's edits fail
# the check (288 ports before, 286 after).
#
# The edits go through the database alone. A timing query in the same
# session afterwards stopped on a removed cell (ORD-2008), so this runs last
# in its session, whose database the next step reads afresh.
proc ::dpi_share_ties {distance_um max_loads} {
  set block [ord::get_db_block]
  set reach [expr {int($distance_um * [$block getDbUnitsPerMicron])}]
  set before 0
  set removed 0
  set ports [llength [$block getBTerms]]
  foreach master {sg13g2_tiehi sg13g2_tielo} {
    # Tie cells of this kind, in a grid of buckets one distance wide
    set ties {}
    set grid [dict create]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master} continue
      # A tie cell that drives a port keeps its net as it is
      set net [::dpi_tie_net $inst]
      if {$net eq "NULL" || [llength [$net getBTerms]]} continue
      lassign [$inst getLocation] x y
      lappend ties [list $x $y $inst]
      dict lappend grid "[expr {$x / $reach}],[expr {$y / $reach}]" $inst
    }
    incr before [llength $ties]

    # From west to east, each cell that is still there takes the loads of
    # the nearest others. Cells are keyed by handle, since a removed cell
    # can no longer give its name.
    set gone [dict create]
    foreach tie [lsort -integer -index 0 $ties] {
      lassign $tie x y anchor
      if {[dict exists $gone $anchor]} continue
      dict set gone $anchor 1
      set net [::dpi_tie_net $anchor]
      set loads [expr {[llength [$net getITerms]] - 1}]
      set near {}
      set bx [expr {$x / $reach}]
      set by [expr {$y / $reach}]
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
          if {![dict exists $grid $key]} continue
          foreach other [dict get $grid $key] {
            if {[dict exists $gone $other]} continue
            lassign [$other getLocation] ox oy
            set distance [expr {abs($ox - $x) + abs($oy - $y)}]
            if {$distance <= $reach} { lappend near [list $distance $other] }
          }
        }
      }
      foreach pair [lsort -integer -index 0 $near] {
        set other [lindex $pair 1]
        set other_net [::dpi_tie_net $other]
        set moving {}
        foreach iterm [$other_net getITerms] {
          if {[$iterm getInst] ne $other} { lappend moving $iterm }
        }
        if {$loads + [llength $moving] > $max_loads} continue
        foreach iterm $moving {
          $iterm disconnect
          $iterm connect $net
        }
        incr loads [llength $moving]
        dict set gone $other 1
        foreach iterm [$other getITerms] {
          if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        }
        odb::dbNet_destroy $other_net
        odb::dbInst_destroy $other
        incr removed
      }
    }
  }
  if {[llength [$block getBTerms]] != $ports} {
    error "tie_share: $ports ports before the sharing, [llength [$block getBTerms]] after"
  }
  puts "tie_share: [expr {$before - $removed}] of $before tie cells kept, loads within $distance_um um, at most $max_loads a cell"
}

# The net on a tie cell's output, or NULL
proc ::dpi_tie_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

::dpi_share_ties 40 8
