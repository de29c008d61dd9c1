# Cell and pin tables of a database

read_db $::env(DPI_DB)
set prefix $::env(DPI_DUMP)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Walk each clock tree from its port to the registers and SRAMs, through
# buffers, inverters and clock gates
set clock_cells [dict create]
set nets {}
foreach port {clk_core clk_cfg} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "eco_dump: no port $port" }
  lappend nets [$bterm getNet]
}
set seen [dict create]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set gate [string match sg13g2_*lgcp* [$master getName]]
      if {[$master getType] eq "BLOCK" || ([$master isSequential] && !$gate)} continue
      dict set clock_cells [$inst getName] 1
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
      }
    }
  }
  set nets $next
}

# Write the cells
set out [open $prefix.cells.tsv w]
puts $out "name\tmaster\tx\ty\torient\tstatus\tkind"
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[dict exists $clock_cells $name]} {
    set kind clock
  } elseif {[$master getType] eq "BLOCK"} {
    set kind macro
  } elseif {[$master isSequential]} {
    set kind flop
  } elseif {[string match sg13g2_fill_* [$master getName]]} {
    set kind filler
  } else {
    set kind cell
  }
  lassign [$inst getLocation] x y
  puts $out "$name\t[$master getName]\t$x\t$y\t[$inst getOrient]\t[$inst getPlacementStatus]\t$kind"
  incr count
}
close $out

# Write the pins, each with its shapes' bounding box
set die [$block getDieArea]
set out [open $prefix.pins.tsv w]
puts $out "name\tdirection\tlayer\txmin\tymin\txmax\tymax\tdie_xmax\tdie_ymax\tdbu"
foreach bterm [$block getBTerms] {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
  }
  set box [$bterm getBBox]
  puts $out [join [list [$bterm getName] [$bterm getIoType] [join [lsort -unique $layers] ,] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$die xMax] [$die yMax] $dbu] \t]
}
close $out
# Write the grid's shapes, a count and total area for each net and layer
set out [open $prefix.grid.tsv w]
puts $out "net\tlayer\tshapes\tarea"
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set shapes [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set layer via
      } else {
        set layer [[$box getTechLayer] getName]
      }
      dict incr shapes "$layer count"
      dict incr shapes "$layer area" [expr {wide([$box getDX]) * [$box getDY]}]
    }
  }
  foreach key [lsort [dict keys $shapes "* count"]] {
    set layer [lindex $key 0]
    puts $out "[$net getName]\t$layer\t[dict get $shapes $key]\t[dict get $shapes "$layer area"]"
  }
}
close $out
puts "eco_dump: $count cells, [dict size $clock_cells] clock cells and [llength [$block getBTerms]] pins of $::env(DPI_DB) in $prefix.*.tsv"
