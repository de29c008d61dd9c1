# Clock wire estimate

# Estimate clock wires on Metal4, where global routing puts them, rather
# than with the platform's mixed figure, which is four times as resistive
# and makes the tree builder add buffers that the routed tree doesn't need.
# Each corner takes Metal4's figures at that corner.
if {[info commands ::dpi_corner_rc] eq ""} {
  source [file join [file dirname [info script]] parasitics.tcl]
}
::dpi_corner_rc set_wire_rc -clock -layer Metal4
