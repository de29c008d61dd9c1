# Routed-database ECO

# The stage between routing and fill. It reads the routed database with the
# wires that a separate session extracted, because extraction in this session
# would leave wires that the router can't read again. It repairs what the
# routed timing shows (fanout, slew and capacitance, then hold at both
# corners), places only the new and resized cells, and routes the touched
# nets again. Setup is left to the RTL: at the present slack, buffering would
# only add cells.
set results $::env(DPI_RESULTS)

# Load both corners
read_db $results/5_route.odb
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
read_sdc $::env(DPI_SDC)
read_spef -corner slow $results/5_route.spef
read_spef -corner fast $results/5_route.spef
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Note the cells before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental
repair_design
repair_timing -hold -hold_margin 0.03 -allow_setup_violations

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
puts "eco: [llength $changed] cells added or resized, [dict size $nets] nets to route again"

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
set drc $::env(DPI_REPORTS)/5_eco_drc.rpt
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
filler_placement $::env(FILL_CELLS)
check_placement
write_db $results/5_route.odb
puts "eco: wrote $results/5_route.odb"
