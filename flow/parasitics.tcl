# Wire parasitics by corner

# Sign-off extracts the slow corner with 12% more capacitance than the
# nominal rules and the fast corner with 12% less. The platform's figures
# are nominal, and placement estimates read about 5% under the extracted
# wires of run r28, so the slow corner's capacitance is raised by both.
# The platform's resistance stays, as it is already above the extracted
# figure on long nets.
set ::dpi_cap_scale {slow 1.18 fast 0.88}

# Apply one set_layer_rc or set_wire_rc command at each corner, scaled
proc ::dpi_corner_rc {command args} {
  foreach name [sta::find_scenes_matching *] {
    set scale [expr {[dict exists $::dpi_cap_scale $name] ? [dict get $::dpi_cap_scale $name] : 1.0}]
    set scaled {}
    set next ""
    foreach word $args {
      if {$next eq "cap"} { set word [expr {$word * $scale}] }
      set next [expr {$word eq "-capacitance" ? "cap" : ""}]
      lappend scaled $word
    }
    $command {*}$scaled -corner $name
  }
}

# Read the platform's figures and apply them at each corner
set platform_rc [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
foreach line [split [read $platform_rc] "\n"] {
  if {[regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command words]} {
    ::dpi_corner_rc $command {*}$words
  }
}
close $platform_rc
