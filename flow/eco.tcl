# Routed-database ECO

# The stage between routing and fill, in three steps, each on wires that a
# separate session extracted, because extraction in this session would leave
# wires that the router can't read again. The design step sets the SRAM
# clock leads again, gives far clock sinks local buffers and repairs fanout,
# slew and capacitance on estimates. The slew step buffers the nets that
# still miss on the extracted wires, then sizes and buffers the paths that
# still miss setup. The hold step buffers what the slew step's routing left
# over the slew limit, then repairs hold at both corners on the wires of the
# steps before. Each places only its new and
# resized cells and routes the touched nets again.
set step $::env(DPI_ECO_STEP)
set results $::env(DPI_RESULTS)

# Load both corners
read_db $results/5_route.odb
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
read_sdc $::env(DPI_SDC)
read_spef -corner slow $results/5_route_slow.spef
read_spef -corner fast $results/5_route_fast.spef
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Note the cells before the repair
set ::dpi_touched_nets {}
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Open an incremental global route
# Every edit must follow -start_incremental: global route gives no guides to
# a net that changed before it, and detailed routing then leaves it open.
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental

# Give far clock sinks local buffers, then set the SRAM clock leads again,
# all on the extracted wires, which no estimate replaces until the repair
# below. The new clock nets have no wires in this session. A lead is padded
# towards 0.3 ns, with one more of the smallest delay cell where the lead
# keeps 0.22 ns with it, so that the leads stay above 0.2 ns and the earliest
# SRAM clock pin, which sets the skew, stays near the registers.
if {$step eq "design"} {
  source [file join [file dirname [info script]] sram_clocks.tcl]
  set ::clock_tree_built 1
  source [file join [file dirname [info script]] clock_balance.tcl]
  set ::clock_tree_built 1
  ::dpi_local_clock_sinks 250 sg13g2_buf_4 0
  ::dpi_sram_lead 0.35 sg13g2_buf_16 0
  ::dpi_sram_pad 0.3 0.04 0.22 0
}

# Repair
# repair_design sizes by its own wire estimates, and with none it takes
# wire-load models, which missed most slew misses of the extracted design.
# Hold is repaired on the extracted wires, which estimates misjudge near
# the moved clock sinks.
if {$step eq "design"} {
  estimate_parasitics -placement
  repair_design -slew_margin 10 -cap_margin 10
} elseif {$step eq "slew"} {
  source [file join [file dirname [info script]] slew_repair.tcl]
  ::dpi_repair_extracted_slew sg13g2_buf_8

  # Size, swap and buffer the paths that still miss on the extracted wires.
  # The new slew buffers' nets have no extracted wires, and few paths
  # cross them.
  repair_timing -setup -skip_last_gasp -max_passes 40 -sequence "sizeup,swap,buffer,clone,split"
} else {
  # Buffer the nets that the slew step's routing left over the slew limit,
  # since that step judged them on the wires before its own routing (run
  # r32: 11 pins up to 0.86 ns at sign-off).
  source [file join [file dirname [info script]] slew_repair.tcl]
  ::dpi_repair_extracted_slew sg13g2_buf_8

  # Keep 0.1 ns of hold margin. Sign-off read a scan input's hold path
  # 0.08 ns worse than this session, with the port budget counted from a
  # clock arrival 0.08 ns earlier.
  repair_timing -hold -hold_margin 0.1 -allow_setup_violations
}

# Find the new and changed cells and their nets
set changed {}
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
  lappend changed $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
  }
}
foreach net $::dpi_touched_nets { dict set nets [$net getName] $net }
puts "eco: $step step, [llength $changed] cells added or resized, [dict size $nets] nets to route again"

# Place the new and resized cells only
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
set drc $::env(DPI_REPORTS)/5_eco_${step}_drc.rpt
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
source [file join [file dirname [info script]] open_nets.tcl]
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
filler_placement $::env(FILL_CELLS)
check_placement
write_db $results/5_route.odb
puts "eco: wrote $results/5_route.odb"
