# Routed-database ECO

# Runs at the start of the finish stage, on the routed database, before metal
# fill. It extracts the routed wires, repairs what the routed timing shows
# (slew, capacitance and fanout, then hold at both corners), places only the
# new and resized cells, and routes the touched nets again. Setup is left to
# the RTL: at the present slack, buffering would only add cells.

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Note which cells exist before the repair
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

if {[llength $changed] > 0} {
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
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
  if {[check_antennas] > 0} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
  }
} else {
  global_route -end_incremental
}
filler_placement $::env(FILL_CELLS)

# Report the result
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
