# Cells by unit

set database [expr {[info exists ::env(DPI_DB)] ? $::env(DPI_DB) : "build/flow/placed.odb"}]
set output [expr {[info exists ::env(DPI_CELLS)] ? $::env(DPI_CELLS) : "build/flow/unit_cells.txt"}]
if {![file exists $database]} {
  puts "unit_cells: FAIL $database does not exist"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# Name the groups
set units {u_intake u_framer u_aligner u_decoder u_policy u_tracker u_verdict u_cfg}
set wrappers {u_ctx_seq u_ctx_parse u_carry0 u_carry1 u_carry2 u_carry3 u_req u_rule0 u_rule1}
proc group_of {name} {
  global units wrappers
  if {![regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> prefix]} { return "" }
  if {$prefix in $units} { return $prefix }
  if {$prefix in $wrappers} { return wrappers }
  return other
}

# Sort the cells
# Flops keep their unit in the flat names, but ABC names every logic gate
# _N_, so a gate takes the unit of the nearest flop it feeds, then of the
# nearest cell that drives it. Buffers added by the flow stay grey.
set labels [dict create]
set flow_buffers [dict create]
set queue {}
set macros {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    lappend macros $inst
    continue
  }
  if {[string match *fill* [$master getName]]} continue
  set group [group_of $name]
  if {$group ne ""} {
    dict set labels $name $group
    if {[$master isSequential] || [string match *lgcp* [$master getName]]} { lappend queue [list $inst $group] }
  } elseif {![string match _* $name]} {
    dict set flow_buffers $name 1
  }
}
puts "unit_cells: [dict size $labels] named cells, [dict size $flow_buffers] flow buffers, [llength $macros] SRAMs"

# Walk back from every flop and clock gate
proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { return "" }
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} { return [$candidate getInst] }
  }
  return ""
}
set seen [dict create]
while {[llength $queue]} {
  set next {}
  foreach item $queue {
    lassign $item inst group
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set driver [driver_of $iterm]
      if {$driver eq ""} continue
      set name [$driver getName]
      if {[dict exists $seen $name] || [[$driver getMaster] getType] eq "BLOCK" || [[$driver getMaster] isSequential]} continue
      dict set seen $name 1
      if {![dict exists $labels $name] && ![dict exists $flow_buffers $name]} { dict set labels $name $group }
      lappend next [list $driver $group]
    }
  }
  set queue $next
}

# Walk forward to the gates that feed only ports and SRAMs
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match _* $name] || [dict exists $labels $name]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set driver [driver_of $iterm]
      if {$driver ne "" && [dict exists $labels [$driver getName]]} {
        dict set labels $name [dict get $labels [$driver getName]]
        set changed 1
        break
      }
    }
  }
}

# Write one line per cell and SRAM
proc um {value} { return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]] }
set file [open $output w]
set core [$block getCoreArea]
puts $file "core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"
set counts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [string match *fill* [$master getName]] || ![$inst isPlaced]} continue
  if {[dict exists $labels $name]} {
    set group [dict get $labels $name]
  } elseif {[dict exists $flow_buffers $name]} {
    set group buffers
  } else {
    set group other
  }
  dict incr counts $group
  set bbox [$inst getBBox]
  puts $file "$group [um [$bbox xMin]] [um [$bbox yMin]] [um [$bbox xMax]] [um [$bbox yMax]]"
}
foreach inst $macros {
  regsub {[./]u_macro$} [$inst getName] {} name
  set bbox [$inst getBBox]
  puts $file "sram [um [$bbox xMin]] [um [$bbox yMin]] [um [$bbox xMax]] [um [$bbox yMax]] $name"
}
close $file
dict for {group count} $counts { puts "unit_cells: $group $count" }
puts "unit_cells: $output"
