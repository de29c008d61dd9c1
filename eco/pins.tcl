# Event pins of the second revision

# Place the event pins on the north third of the east edge, in the order of
# the base's north row, which ran west to east towards the same corner. They
# end 50 um short of the north-east corner, on Metal3 at the 0.42 um track
# grid, as flow/pins.tcl places every east pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]

set events [list ev_valid ev_ready]
for {set bit 0} {$bit < 64} {incr bit} { lappend events "ev_data\[$bit\]" }
set event_pitch 3.36
set event_start [expr {$die_top - 50.0 - $event_pitch * ([llength $events] - 1)}]
if {$event_start < 2.0 * $die_top / 3.0} {
  error "eco: event pins start at $event_start um, south of the north third"
}

# Note the other east pins, which the event row must clear
set others {}
foreach bterm [$block getBTerms] {
  if {[string match ev_* [$bterm getName]]} continue
  set box [$bterm getBBox]
  if {[$box xMax] == [$die xMax]} { lappend others [$bterm getName] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}] }
}

set position $event_start
foreach port $events {
  set y [expr {0.42 * round($position / 0.42)}]
  foreach {name other_y} $others {
    if {abs($other_y - $y) < 1.0} { error "eco: $port at $y um meets $name" }
  }
  place_pin -pin_name $port -layer Metal3 -location [list $die_right $y] -pin_size {0.8 0.3} -force_to_die_boundary
  set position [expr {$position + $event_pitch}]
}
puts [format "eco: %d event pins on the east edge from y = %.2f to %.2f um" \
  [llength $events] $event_start [expr {$position - $event_pitch}]]
