# Scan chain stitching

# Follow a clock net back through clock gates and buffers to its port.
proc scan_clock_port {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {lgcp} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {_(buf|inv|clkbuf|clkinv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Remove a tie cell and its net once nothing reads them.
proc scan_remove_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

proc scan_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops along a serpentine of horizontal bands, south to north.
proc scan_serpentine {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [scan_location $inst] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Split flops into count groups of equal size by coordinate.
proc scan_split {flops axis count} {
  set keyed [lmap inst $flops {list [lindex [scan_location $inst] $axis] $inst}]
  set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set groups {}
  set total [llength $sorted]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    lappend groups [lrange $sorted $first $last]
  }
  return $groups
}

# Connect one chain from its scan_in port to its scan_out port.
proc scan_stitch {block chain index enable} {
  # Keep a synchronizer's first stage off the chain end, where scan_out would
  # be a second load on the crossing.
  set last [expr {[llength $chain] - 1}]
  while {$last >= 0 && [string match *stage1* [[lindex $chain $last] getName]]} {
    incr last -1
  }
  if {$last < 0} { error "scan: chain $index holds only synchronizer first stages" }
  set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chain {
    [$inst findITerm SCE] connect $enable
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # Replace the RTL's tie on scan_out with the chain end.
  set port [$block findBTerm "scan_out\[$index\]"]
  set tie [$port getNet]
  $port disconnect
  $port connect $previous
  scan_remove_tie $tie

  puts [format "scan: chain %d holds %d flops, ends at %s" $index [llength $chain] [[lindex $chain end] getName]]
}

set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]

# Sort scan flops by clock
set domains [dict create clk_core {} clk_cfg {}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match *lgcp* [$master getName]]} continue
  if {[$inst findITerm SCE] eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
    if {[$master isSequential] && [$master getType] ne "BLOCK"} { error "scan: [$inst getName] ([$master getName]) has no scan twin" }
    continue
  }
  set clock [scan_clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $clock]} {
    error "scan: [$inst getName] is clocked by '$clock', which no chain takes"
  }
  dict lappend domains $clock $inst
}
puts "scan: [llength [dict get $domains clk_core]] flops on clk_core, [llength [dict get $domains clk_cfg]] on clk_cfg"

# Cut the core domain into a grid of regions with equal flop counts, one
# chain each, and give the register port's domain the last chain.
set chains $::env(DPI_SCAN_CHAINS)
set band [expr {20 * [$block getDbUnitsPerMicron]}]
set index 0
foreach column [scan_split [dict get $domains clk_core] 0 [expr {$chains / 2}]] {
  foreach region [scan_split $column 1 2] {
    scan_stitch $block [scan_serpentine $region $band] $index $enable
    incr index
  }
}
scan_stitch $block [scan_serpentine [dict get $domains clk_cfg] $band] $index $enable

# Buffer the ports now that the scan ports are connected. The parasitics of
# the placed netlist are estimated again first, since stitching changed it
# behind the resizer's back.
estimate_parasitics -placement
buffer_ports
estimate_parasitics -placement
