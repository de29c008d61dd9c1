# dpi pin placement

proc bus {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

proc bbox_um {inst side} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([[$inst getBBox] $side]) / $dbu}]
}

# Place a row of pins along one edge, from start in steps of pitch. West and
# east pins are on Metal3, north and south pins on Metal4, each on its track.
proc place_row {ports edge start pitch} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die_right [expr {double([[$block getDieArea] xMax]) / $dbu}]
  set die_top [expr {double([[$block getDieArea] yMax]) / $dbu}]
  set position $start
  foreach port $ports {
    switch $edge {
      west  { set location [list 0.0 [expr {0.42 * round($position / 0.42)}]] }
      east  { set location [list $die_right [expr {0.42 * round($position / 0.42)}]] }
      south { set location [list [expr {0.48 * round($position / 0.48)}] 0.0] }
      north { set location [list [expr {0.48 * round($position / 0.48)}] $die_top] }
    }
    if {$edge in {west east}} {
      place_pin -pin_name $port -layer Metal3 -location $location -pin_size {0.8 0.3} -force_to_die_boundary
    } else {
      place_pin -pin_name $port -layer Metal4 -location $location -pin_size {0.3 0.8} -force_to_die_boundary
    }
    set position [expr {$position + $pitch}]
  }
}

# Centre a row of pins on a point of the edge.
proc centre_row {ports edge centre pitch} {
  place_row $ports $edge [expr {$centre - $pitch * ([llength $ports] - 1) / 2.0}] $pitch
}

# Intake on the west edge, centred on the context channel
set context_channel_y [expr {([bbox_um [find_sram u_ctx_parse] yMax] + [bbox_um [find_sram u_ctx_seq] yMin]) / 2}]
set intake [concat in_tvalid in_tready in_tlast [bus in_tkeep 4] [bus in_tdata 32] [bus in_tuser 40]]
centre_row $intake west $context_channel_y 1.68

# Verdicts on the east edge, centred on the policy channel
set policy_channel_y [expr {([bbox_um [find_sram u_rule1] yMax] + [bbox_um [find_sram u_rule0] yMin]) / 2}]
set verdict [concat vd_valid vd_ready [bus vd_data 32]]
centre_row $verdict east $policy_channel_y 3.36

# Events on the north edge, ending 50 um short of the north-east corner
set events [concat ev_valid ev_ready [bus ev_data 64]]
set block [ord::get_db_block]
set die_right [expr {double([[$block getDieArea] xMax]) / [$block getDbUnitsPerMicron]}]
set events_start [expr {$die_right - 50.0 - 3.36 * ([llength $events] - 1)}]
place_row $events north $events_start 3.36

# Core clock and reset at the south-west corner, west of the carry row
place_row {clk_core rst_core_n} south 50.0 10.08

# Register port and its clock on the south edge, east of the carry row,
# then the test ports
set south_start [expr {[bbox_um [find_sram u_carry3] xMax] + 60.0}]
place_row {clk_cfg rst_cfg_n} south $south_start 10.08
set register [concat cfg_req cfg_we cfg_ack [bus cfg_addr 16] [bus cfg_wdata 32] [bus cfg_rdata 32]]
set register_start [expr {$south_start + 30.0}]
place_row $register south $register_start 3.36
set test [concat test_mode scan_en [bus scan_in 9] [bus scan_out 9]]
place_row $test south [expr {$register_start + 3.36 * [llength $register] + 20.0}] 3.36
