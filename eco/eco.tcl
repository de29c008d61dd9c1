# Second revision ECO on the routed base

set base $::env(DPI_BASE)
set results $::env(DPI_RESULTS)
set reports $::env(DPI_REPORTS)
set eco_dir [file dirname [info script]]
set flow_dir [file join $eco_dir .. flow]
file mkdir $results $reports

# Load the base's routed database with both corners
read_db $base/5_route.odb
source $flow_dir/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(DPI_SDC)
write_sdc $results/5_route.sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
source $eco_dir/port_slack.tcl
set block [ord::get_db_block]

# Find the clock tree by walking from each clock port to the registers and
# SRAMs. Clock gates are part of the tree and are walked through.
proc ::dpi_clock_cells {} {
  set block [ord::get_db_block]
  set cells [dict create]
  set nets {}
  foreach port {clk_core clk_cfg} { lappend nets [[$block findBTerm $port] getNet] }
  set seen [dict create]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set gate [string match sg13g2_*lgcp* [$master getName]]
        if {[$master getType] eq "BLOCK" || ([$master isSequential] && !$gate)} continue
        dict set cells [$inst getName] $inst
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
        }
      }
    }
    set nets $next
  }
  return [list [dict values $cells] [dict values $seen]]
}
lassign [::dpi_clock_cells] clock_cells clock_nets
puts "eco: [llength $clock_cells] clock cells on [llength $clock_nets] clock nets"

# Hold the clock tree, flops and SRAMs as they are
set base_held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { lappend base_held $inst }
}
set held 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [$master isSequential]} {
    $inst setDoNotTouch 1
    incr held
  }
}
foreach inst $clock_cells { $inst setDoNotTouch 1 }
set clock_nets_free {}
foreach net $clock_nets {
  if {![$net isDoNotTouch]} { lappend clock_nets_free $net }
  $net setDoNotTouch 1
}
puts "eco: $held flops, clock gates and SRAMs held"

# Note the cells before the ECO, fillers aside
set before [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Estimate wires from placement
estimate_parasitics -placement
foreach corner {slow fast} { ::dpi_port_slack base $corner }

# Open an incremental global route
# Every edit must follow -start_incremental: global route gives no guides to
# a net that changed before it, and detailed routing then leaves it open.
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental

# Move the event pins
source $eco_dir/pins.tcl

# Move each event port's own cell to the core's east edge, level with its pin:
# the port buffer, or the delay cell that the base's hold repair put in its
# place on some outputs
set core [$block getCoreArea]
set moved {}
foreach bterm [$block getBTerms] {
  if {![string match ev_* [$bterm getName]]} continue
  set box [$bterm getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_dlygate* [$master getName]]} continue
    $inst setLocation [expr {[$core xMax] - [$master getWidth]}] [expr {$pin_y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend moved $inst
  }
}
puts "eco: [llength $moved] event port buffers moved to the east edge"
if {[llength $moved] != 66} { error "eco: [llength $moved] event port buffers found, 66 expected" }
estimate_parasitics -placement
foreach corner {slow fast} { ::dpi_port_slack moved $corner }

# Repair slew and capacitance on the event ports' nets only
set event_nets [dict create]
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set event_nets [$net getName] $net }
  }
}
set closed {}
foreach net [$block getNets] {
  if {[dict exists $event_nets [$net getName]] || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend closed $net
}
repair_design -slew_margin 10 -cap_margin 10
foreach net $closed { $net setDoNotTouch 0 }

# Repair setup and hold on the revision's port paths only
# Every other path is set false for the rest of the session, because the
# base's internal setup misses are left to the RTL and buffering them would
# add thousands of cells. The flow's SDC also times the scan ports in the
# functional clock, which sign-off does not. The SDC was written before this.
set registers [all_registers]
set_false_path -from $registers -to $registers
set revision_inputs [get_ports {in_tvalid in_tdata[*] in_tkeep[*] in_tlast in_tuser[*] vd_ready ev_ready}]
set revision_outputs [get_ports {in_tready vd_valid vd_data[*] ev_valid ev_data[*]}]
set other_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[lsearch -exact $revision_inputs $port] < 0} { lappend other_inputs $port }
}
set other_outputs {}
foreach port [all_outputs] {
  if {[lsearch -exact $revision_outputs $port] < 0} { lappend other_outputs $port }
}
set_false_path -from $other_inputs
set_false_path -to $other_outputs
# Hold repair may not spend setup slack: allowed to, it took the verdict
# ports' setup from 0.107 to -0.515 ns for 20 hold buffers (run r32).
# Setup repair leaves out removing buffers, because in run r41 a removal
# stopped on GRT-0703 under the incremental route and left a buffer with
# both pins open.
foreach check {setup hold} {
  set options [expr {$check eq "setup" ? {-setup -skip_last_gasp -max_passes 40 -sequence "sizeup,swap,buffer,clone,split"} : {-hold -hold_margin 0.1}}]
  if {[catch {repair_timing {*}$options} message]} {
    puts "eco: $check repair stopped: $message"
  }
}
foreach corner {slow fast} { ::dpi_port_slack repaired $corner }

# Find the new, resized and moved cells and their nets
set changed $moved
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill_* $master]} continue
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne $master} {
    incr resized
  } else {
    continue
  }
  lappend changed $inst
}
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
  }
}
set removed [expr {[dict size $before] + $added - ([llength [$block getInsts]])}]
puts "eco: $added cells added, $resized resized, [llength $moved] moved, $removed removed, [dict size $nets] nets to route again"

# Place the new, resized and moved cells only
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] getType] eq "BLOCK"} continue
  $inst setPlacementStatus LOCKED
}
foreach inst $changed { $inst setPlacementStatus PLACED }
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Route the touched nets again, then mend antennas
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
set drc $reports/5_eco_drc.rpt
detailed_route -output_drc $drc -verbose 1
# Rerouted long nets can break the antenna rule again, so repeat.
set rounds 0
while {[check_antennas] > 0 && $rounds < 4} {
  repair_antennas
  detailed_route -output_drc $drc -verbose 1
  incr rounds
}
if {[check_antennas] > 0} {
  puts "eco: antenna violations left after $rounds rounds of repair"
}

# Stop on a net left without wires
source $flow_dir/open_nets.tcl
set open [::dpi_open_nets]
if {[llength $open]} {
  puts "eco: [llength $open] nets left without wires, first [lrange $open 0 4]"
  exit 1
}
set open [::dpi_open_inputs]
if {[llength $open]} {
  puts "eco: [llength $open] input pins left undriven, first [lrange $open 0 4]"
  exit 1
}

# Fill the rows and release the held cells
filler_placement $::env(FILL_CELLS)
check_placement
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 }
}
foreach inst $base_held { $inst setDoNotTouch 1 }
foreach net $clock_nets_free { $net setDoNotTouch 0 }

write_db $results/5_route.odb
puts "eco: wrote $results/5_route.odb"
