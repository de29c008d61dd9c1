# Port path slack

# Worst slack of the paths from or to some ports; a search frees the paths
# of the one before, so each slack is read at once.
proc ::dpi_worst_slack {direction ports delay corner} {
  set worst {}
  if {![llength $ports]} { return $worst }
  foreach path [find_timing_paths $direction $ports -path_delay $delay -corner $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Print the worst setup and hold slack of the paths that start or end at
# each interface's ports, at one corner.
proc ::dpi_port_slack {label corner} {
  foreach {group pattern} {intake in_* verdict vd_* event ev_*} {
    set inputs [get_ports -quiet $pattern -filter "direction == input"]
    set outputs [get_ports -quiet $pattern -filter "direction == output"]
    foreach {check delay} {setup max hold min} {
      set worst {}
      foreach slack [list [::dpi_worst_slack -from $inputs $delay $corner] [::dpi_worst_slack -to $outputs $delay $corner]] {
        if {$slack ne {} && ($worst eq {} || $slack < $worst)} { set worst $slack }
      }
      if {$worst eq {}} {
        puts "ports: $label $group $check $corner no path"
      } else {
        puts [format "ports: %s %s %s %s %.3f" $label $group $check $corner $worst]
      }
    }
  }
}
