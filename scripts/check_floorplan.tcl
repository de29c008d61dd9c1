# Floorplan and scan check

# Inputs, which DPI_DB and DPI_CONFIG override
set database [expr {[info exists ::env(DPI_DB)] ? $::env(DPI_DB) : "build/flow/placed.odb"}]
set config [expr {[info exists ::env(DPI_CONFIG)] ? $::env(DPI_CONFIG) : "flow/config.mk"}]

set utilization_target 52.0
set utilization_tolerance 1.0
set read_distance_limit 100.0
set balance_limit 0.10
set top_signal_layer Metal5

# Open items
# A miss listed in signoff/pending under check-floorplan:ITEM is printed as
# open and does not fail the check, as sign-off treats its own pending rows.
# A listed item that is judged and passes is an error, so that the row is
# removed.
set pending_file [expr {[info exists ::env(DPI_PENDING)] ? $::env(DPI_PENDING) : "signoff/pending"}]
set pending {}
if {[file exists $pending_file]} {
  set file [open $pending_file]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^check-floorplan:(\S+)} $line -> item]} { lappend pending $item }
  }
  close $file
}
set opened {}
set judged {}

set passed 0
set failed 0
proc result {ok item detail} {
  global passed failed pending opened judged
  lappend judged $item
  if {$ok} {
    incr passed
    puts "check: PASS $item: $detail"
  } elseif {$item in $pending} {
    lappend opened $item
    puts "check: OPEN $item: $detail (listed in signoff/pending)"
  } else {
    incr failed
    puts "check: FAIL $item: $detail"
  }
}

# Read the flow settings
set settings [dict create]
set file [open $config]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file
foreach name {CORE_AREA DIE_AREA MAX_ROUTING_LAYER DPI_SCAN_CHAINS} {
  if {![dict exists $settings $name]} {
    puts "check: FAIL settings: $config sets no $name"
    exit 1
  }
}

if {![file exists $database]} {
  puts "check: FAIL database: $database does not exist"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

set core [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set core_width [expr {$core_right - $core_x}]
set core_height [expr {$core_top - $core_y}]
set die [$block getDieArea]
set die_right [um [$die xMax]]
set die_top [um [$die yMax]]
puts "check: $database, core [format %.2f $core_width] x [format %.2f $core_height] um"

# Outline against the settings
set expected [lmap value [dict get $settings CORE_AREA] {expr {double($value)}}]
set actual [list $core_x $core_y $core_right $core_top]
set off [tcl::mathfunc::max {*}[lmap a $actual b $expected {expr {abs($a - $b)}}]]
result [expr {$off < 0.01}] outline "core [join $actual { }] against CORE_AREA [join $expected { }]"
result [expr {abs($core_width / $core_height - 1.5) < 0.02}] aspect [format "%.3f, 3:2 wanted" [expr {$core_width / $core_height}]]

# Utilization over the core, standard cells and SRAMs together
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match *fill* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set areas [format "cells %.0f um2, SRAMs %.0f um2" $cell_area $macro_area]

# Judge the figure at placement only. The clock tree and the ECO add cells
# after it, so a routed database's figure is printed for the record.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  puts [format "check: NOTE utilization: %.1f%% routed (%s), reported only, %.0f%% +- %.0f is held at placement" \
    $utilization $areas $utilization_target $utilization_tolerance]
} else {
  result [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] utilization \
    [format "%.1f%% (%s), %.0f%% +- %.0f wanted" $utilization $areas $utilization_target $utilization_tolerance]
}

# Find each SRAM by master type and instance name.
set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  if {[regexp {^(u_\w+)[./]u_macro$} [$inst getName] -> wrapper]} {
    dict set srams $wrapper $inst
  }
}
set names {u_carry0 u_carry1 u_carry2 u_carry3 u_ctx_seq u_ctx_parse u_req u_rule0 u_rule1}
foreach name $names {
  if {![dict exists $srams $name]} {
    result 0 macros "no SRAM under $name"
    puts "check: $passed passed, $failed failed"
    exit 1
  }
}

proc box {name} {
  global srams
  set bbox [[dict get $srams $name] getBBox]
  return [list [um [$bbox xMin]] [um [$bbox yMin]] [um [$bbox xMax]] [um [$bbox yMax]]]
}
proc orient {name} {
  global srams
  return [[dict get $srams $name] getOrient]
}
proc near {a b {tolerance 4.0}} { return [expr {abs($a - $b) <= $tolerance}] }

# Macros inside the core, on the manufacturing grid, clear of each other
set grid [[ord::get_db_tech] getManufacturingGrid]
dict for {name inst} $srams {
  lassign [box $name] x0 y0 x1 y1
  set origin [$inst getOrigin]
  set on_grid [expr {[lindex $origin 0] % $grid == 0 && [lindex $origin 1] % $grid == 0}]
  set inside [expr {$x0 >= $core_x - 0.001 && $y0 >= $core_y - 0.001 && $x1 <= $core_right + 0.001 && $y1 <= $core_top + 0.001}]
  set overlap {}
  dict for {other other_inst} $srams {
    if {$other eq $name} continue
    lassign [box $other] ox0 oy0 ox1 oy1
    if {$ox0 < $x1 && $ox1 > $x0 && $oy0 < $y1 && $oy1 > $y0} { lappend overlap $other }
  }
  result [expr {$on_grid && $inside && [llength $overlap] == 0}] legal/$name \
    "inside the core: $inside, on the grid: $on_grid, overlaps: [join $overlap {, }]"
}

# Neighbouring SRAMs at least the kit's n-well spacing to another net apart
# (NW.b1, 1.8 um), since their wells reach their outlines
set names [dict keys $srams]
foreach name $names {
  lassign [box $name] x0 y0 x1 y1
  set closest {}
  set closest_gap 1e9
  foreach other $names {
    if {$other eq $name} continue
    lassign [box $other] ox0 oy0 ox1 oy1
    set gap [expr {max($ox0 - $x1, $x0 - $ox1, $oy0 - $y1, $y0 - $oy1)}]
    if {$gap < $closest_gap} { set closest_gap $gap; set closest $other }
  }
  result [expr {$closest_gap >= 1.8 - 0.001}] spacing/$name [format "%.2f um to %s, 1.8 wanted" $closest_gap $closest]
}

# Macro orientations
set wanted {u_carry0 R0 u_carry1 R0 u_carry2 MX u_carry3 MX u_ctx_seq R0 u_ctx_parse MX u_rule0 R0 u_rule1 MX u_req R0}
foreach {name orientation} $wanted {
  set inst [dict get $srams $name]
  result [expr {[orient $name] eq $orientation}] orientation/$name "[orient $name], $orientation wanted"
  result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] fixed/$name [$inst getPlacementStatus]
}

# Macro positions
foreach name {u_carry0 u_carry1} {
  lassign [box $name] x0 y0 x1 y1
  result [expr {[near $y1 $core_top] && $x1 <= $core_x + 2.0 * $core_width / 3 + 1.0}] position/$name \
    [format "(%.1f, %.1f)-(%.1f, %.1f) against the north edge in the west two thirds" $x0 $y0 $x1 $y1]
}
lassign [box u_carry2] x0 y0 x1 y1
result [expr {[near $y0 $core_y] && [near [expr {$x0 - $core_x}] 180.0 1.0]}] position/u_carry2 \
  [format "(%.1f, %.1f) against the south edge from x = 180 um" [expr {$x0 - $core_x}] $y0]
lassign [box u_carry3] x0 y0 x1 y1
lassign [box u_carry2] - - carry2_right -
result [expr {[near $y0 $core_y] && $x0 >= $carry2_right - 0.01}] position/u_carry3 \
  [format "(%.1f, %.1f) against the south edge, east of u_carry2" $x0 $y0]

lassign [box u_ctx_seq] seq_x0 seq_y0 seq_x1 seq_y1
lassign [box u_ctx_parse] parse_x0 parse_y0 parse_x1 parse_y1
set context_channel [expr {$seq_y0 - $parse_y1}]
set context_middle [expr {($parse_y0 + $seq_y1) / 2 - $core_y}]
result [expr {[near $seq_x0 $core_x 60.0] && [near $parse_x0 $seq_x0 0.5] && [near $context_middle [expr {$core_height / 2}] [expr {0.1 * $core_height}]]}] \
  position/context [format "pair at x = %.1f, centred %.1f um off the core's middle" [expr {$seq_x0 - $core_x}] [expr {$context_middle - $core_height / 2}]]
result [expr {$context_channel >= 100.0}] channel/context [format "%.1f um between u_ctx_parse and u_ctx_seq, 100 wanted" $context_channel]

lassign [box u_rule0] rule0_x0 rule0_y0 rule0_x1 rule0_y1
lassign [box u_rule1] rule1_x0 rule1_y0 rule1_x1 rule1_y1
lassign [box u_req] req_x0 req_y0 req_x1 req_y1
set policy_channel [expr {$rule0_y0 - $rule1_y1}]
result [expr {$policy_channel >= 120.0}] channel/policy [format "%.1f um between u_rule1 and u_rule0, 120 wanted" $policy_channel]
result [expr {$rule1_y0 >= $req_y1 + 1.8 && $rule1_y0 <= $req_y1 + 1.8 + 3.78 && [near $req_x0 $rule1_x0 0.5] && [near $rule0_x0 $rule1_x0 0.5]}] position/column \
  [format "u_req top %.1f, u_rule1 bottom %.1f: one column, 1.8 um to one row apart" $req_y1 $rule1_y0]
set verdict_strip [expr {$core_right - max($req_x1, $rule0_x1, $rule1_x1)}]
result [expr {$verdict_strip >= 150.0}] strip/verdict [format "%.1f um east of the column, 150 wanted" $verdict_strip]

# Keep the north-east corner free of macros: a 300 um square.
set corner_free 1
dict for {name inst} $srams {
  lassign [box $name] x0 y0 x1 y1
  if {$x1 > $core_right - 300.0 && $y1 > $core_top - 300.0} { set corner_free 0 }
}
result $corner_free corner/north-east "no SRAM within 300 um of the north-east corner"

# Every pin edge faces a channel of 100 um inside the core with no SRAM in it.
dict for {name inst} $srams {
  lassign [box $name] x0 y0 x1 y1
  if {[orient $name] eq "R0"} {
    set channel [list $x0 [expr {$y0 - 100.0}] $x1 $y0]
  } else {
    set channel [list $x0 $y1 $x1 [expr {$y1 + 100.0}]]
  }
  lassign $channel cx0 cy0 cx1 cy1
  set clear [expr {$cy0 >= $core_y - 0.01 && $cy1 <= $core_top + 0.01}]
  dict for {other other_inst} $srams {
    if {$other eq $name} continue
    lassign [box $other] ox0 oy0 ox1 oy1
    if {$ox0 < $cx1 && $ox1 > $cx0 && $oy0 < $cy1 && $oy1 > $cy0} { set clear 0 }
  }
  result $clear channel/$name "100 um in front of the pins is core and holds no SRAM"
}

# Keep-outs: a halo on every SRAM, and no cell inside one
set halos_ok 1
set intruders 0
set keepouts {}
dict for {name inst} $srams {
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [tcl::mathfunc::min [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] < 10 * $dbu} {
    set halos_ok 0
    continue
  }
  set bbox [$inst getBBox]
  lappend keepouts [list [expr {[$bbox xMin] - [$halo xMin]}] [expr {[$bbox yMin] - [$halo yMin]}] \
    [expr {[$bbox xMax] + [$halo xMax]}] [expr {[$bbox yMax] + [$halo yMax]}]]
}
result $halos_ok keepout/halo "every SRAM has a halo of at least 10 um"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} continue
  set bbox [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {[$bbox xMin] < $kx1 && [$bbox xMax] > $kx0 && [$bbox yMin] < $ky1 && [$bbox yMax] > $ky0} {
      incr intruders
      break
    }
  }
}
result [expr {$intruders == 0}] keepout/cells "$intruders cells inside an SRAM's keep-out"

# Read flops beside the DOUT pins
# Walk forward from each DOUT pin through any logic to the flops that
# capture it, and measure from the pin to the farthest capture pin.
proc capture_pins {iterm} {
  set found {}
  set seen {}
  set nets [list [$iterm getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set cell [$load getInst]
        if {[[$cell getMaster] isSequential]} {
          lappend found $load
          continue
        }
        if {[dict exists $seen [$cell getName]]} continue
        dict set seen [$cell getName] 1
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set nets $next
  }
  return $found
}
proc centre {iterm} {
  set bbox [$iterm getBBox]
  return [list [um [expr {([$bbox xMin] + [$bbox xMax]) / 2}]] [um [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]]
}
dict for {name inst} $srams {
  set pins 0
  set unused 0
  set far 0
  set worst -1.0
  set worst_text "no DOUT pin reaches a flop"
  set lost {}
  foreach iterm [$inst getITerms] {
    set port [[$iterm getMTerm] getName]
    if {![string match *DOUT* $port] || [$iterm getNet] eq "NULL"} continue
    if {[llength [[$iterm getNet] getITerms]] == 1} {
      incr unused
      continue
    }
    incr pins
    set captures [capture_pins $iterm]
    if {[llength $captures] == 0} {
      lappend lost $port
      continue
    }
    lassign [centre $iterm] px py
    set farthest 0.0
    foreach capture $captures {
      lassign [centre $capture] fx fy
      set distance [expr {abs($fx - $px) + abs($fy - $py)}]
      set farthest [expr {max($farthest, $distance)}]
      if {$distance > $worst} {
        set worst $distance
        set worst_text [format "%s %.1f um to %s/%s" $port $distance [[$capture getInst] getName] [[$capture getMTerm] getName]]
      }
    }
    if {$farthest > $read_distance_limit} { incr far }
  }
  set ok [expr {$pins > 0 && [llength $lost] == 0 && $far == 0}]
  result $ok read/$name [format "%d DOUT pins in use (%d unused), %d over %.0f um, worst %s%s" \
    $pins $unused $far $read_distance_limit $worst_text \
    [expr {[llength $lost] ? ", no flop behind [lrange $lost 0 3]" : ""}]]
}

# Pin sides
proc pin_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { return {} }
  foreach bpin [$bterm getBPins] {
    foreach bbox [$bpin getBoxes] {
      set x [um [expr {([$bbox xMin] + [$bbox xMax]) / 2}]]
      set y [um [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
      return [list $x $y [[$bbox getTechLayer] getName]]
    }
  }
  return {}
}
proc pin_edge {x y} {
  global die_right die_top
  if {$x < 1.0} { return west }
  if {$x > $die_right - 1.0} { return east }
  if {$y < 1.0} { return south }
  if {$y > $die_top - 1.0} { return north }
  return inside
}

set sides {in_* west vd_* east ev_* north cfg_* south scan_* south test_mode south clk_cfg south rst_cfg_n south clk_core south rst_core_n south}
set unplaced {}
set by_pattern [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set place [pin_place $name]
  if {$place eq ""} {
    lappend unplaced $name
    continue
  }
  lassign $place x y layer
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} {
      dict lappend by_pattern $pattern [list $name $x $y $layer [pin_edge $x $y]]
      break
    }
  }
}
result [expr {[llength $unplaced] == 0}] pins/placed "[llength $unplaced] signal pins unplaced [lrange $unplaced 0 4]"
foreach {pattern edge} $sides {
  set wrong {}
  set layers {}
  foreach pin [dict get $by_pattern $pattern] {
    lassign $pin name x y layer side
    if {$side ne $edge} { lappend wrong "$name ($side)" }
    if {$layer ni {Metal3 Metal4}} { lappend layers "$name ($layer)" }
  }
  result [expr {[llength $wrong] == 0 && [llength $layers] == 0}] pins/$pattern \
    "[llength [dict get $by_pattern $pattern]] on the $edge edge; misplaced: [lrange $wrong 0 3]; off Metal3 and Metal4: [lrange $layers 0 3]"
}

proc span {pattern axis} {
  global by_pattern
  set values [lmap pin [dict get $by_pattern $pattern] {lindex $pin [expr {$axis + 1}]}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
lassign [span in_* 1] low high
result [expr {$low >= $parse_y0 && $high <= $seq_y1}] pins/intake-channel \
  [format "in_* from y = %.1f to %.1f, beside the context pair (%.1f to %.1f)" $low $high $parse_y0 $seq_y1]
set far 0.0
foreach pin [dict get $by_pattern ev_*] {
  lassign $pin name x y
  set far [expr {max($far, hypot($die_right - $x, $die_top - $y))}]
}
result [expr {$far <= 300.0}] pins/event-corner [format "every ev_* pin within %.1f um of the north-east corner, 300 wanted" $far]
lassign [span cfg_* 0] cfg_low cfg_high
lassign [span scan_* 0] scan_low scan_high
lassign [pin_place test_mode] test_x
result [expr {$scan_low > $cfg_high && $test_x > $cfg_high}] pins/test-order \
  [format "test ports from x = %.1f, register port up to %.1f" [expr {min($scan_low, $test_x)}] $cfg_high]
lassign [pin_place clk_core] clock_x clock_y
result [expr {($clock_y < 1.0 && $clock_x < 200.0) || ($clock_x < 1.0 && $clock_y < 200.0)}] pins/clk_core \
  [format "clk_core at (%.1f, %.1f), within 200 um of the south-west corner" $clock_x $clock_y]
foreach {reset clock} {rst_core_n clk_core rst_cfg_n clk_cfg} {
  lassign [pin_place $reset] rx ry
  lassign [pin_place $clock] kx ky
  set distance [expr {hypot($rx - $kx, $ry - $ky)}]
  result [expr {$distance <= 50.0}] pins/$reset [format "%.1f um from %s, 50 wanted" $distance $clock]
}

# Legal cells and connected supplies
set legal [expr {![catch {check_placement} message]}]
result $legal placement/legal [expr {$legal ? "check_placement is clean" : $message}]
foreach net {VDD VSS} {
  set connected [expr {![catch {check_power_grid -net $net} message]}]
  result $connected supply/$net [expr {$connected ? "every shape and cell pin connected" : $message}]
}

# Routing layers
result [expr {[dict get $settings MAX_ROUTING_LAYER] eq $top_signal_layer}] layers/setting \
  "MAX_ROUTING_LAYER [dict get $settings MAX_ROUTING_LAYER], $top_signal_layer wanted"
set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} { lappend high [$net getName] }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    # Opcode 12 ends the wire; opcodes 0 and 1 start a path on a layer.
    for {set step 0} {$step < 1000000 && [set opcode [$decoder next]] != 12} {incr step} {
      if {$opcode > 1} continue
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend high [$net getName]
        break
      }
    }
  }
}
result [expr {[llength $high] == 0}] layers/signals "[llength $high] signal nets above $top_signal_layer [lrange $high 0 3]"
set top_metal2 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} { incr top_metal2 }
    }
  }
}
result [expr {$top_metal2 == 0}] layers/TopMetal2 "$top_metal2 shapes on TopMetal2, which belongs to the chip"

# Scan chains
# Follow a net through buffers and inverters to the scan inputs and scan
# outputs that it reaches.
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[regexp {_(buf|inv|dlygate)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} { lappend queue [$out getNet] }
        }
      }
    }
  }
  return $found
}
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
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
    } elseif {[regexp {_(buf|inv|clkbuf|clkinv|dlygate)} $master]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { set net [$input getNet] }
      }
    } else {
      return ""
    }
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [string match *lgcp* [$master getName]]} continue
  if {[$master isSequential]} {
    if {[$inst findITerm SCD] eq "NULL"} {
      result 0 scan/replaced "[$inst getName] ([$master getName]) is not a scan flop"
    } else {
      incr scan_flops
    }
  }
}
set chain_count [expr {[dict get $settings DPI_SCAN_CHAINS] + 1}]
set lengths {}
set chained 0
for {set index 0} {$index < $chain_count} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL"} {
    result 0 scan/chain$index "no port scan_in\[$index\]"
    continue
  }
  set net [$port getNet]
  set clocks {}
  set length 0
  set last ""
  set ending ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set ending "[llength $loads] scan loads after [expr {$last eq "" ? "scan_in\[$index\]" : [$last getName]}]"
      break
    }
    lassign [lindex $loads 0] kind what
    if {$kind eq "port"} {
      set ending $what
      break
    }
    set last $what
    incr length
    dict set clocks [clock_port [[$last findITerm CLK] getNet]] 1
    set net [[$last findITerm Q] getNet]
    if {$length > $scan_flops} {
      set ending "a loop"
      break
    }
  }
  set chained [expr {$chained + $length}]
  set clock [expr {$index < $chain_count - 1 ? "clk_core" : "clk_cfg"}]
  set ok [expr {$ending eq "scan_out\[$index\]" && [dict keys $clocks] eq $clock}]
  if {$last ne "" && [string match *stage1* [$last getName]]} { set ok 0 }
  result $ok scan/chain$index "$length flops on [join [dict keys $clocks] {, }], ends at [expr {$last eq "" ? "-" : [$last getName]}] into $ending"
  if {$index < $chain_count - 1} { lappend lengths $length }
}
result [expr {$chained == $scan_flops}] scan/coverage "$chained of $scan_flops scan flops on a chain"
if {[llength $lengths]} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set spread [expr {$longest > 0 ? double($longest - $shortest) / $longest : 1.0}]
  result [expr {$longest > 0 && $spread <= $balance_limit}] scan/balance \
    [format "clk_core chains %d to %d flops, %.1f%% apart, %.0f%% allowed" $shortest $longest [expr {100 * $spread}] [expr {100 * $balance_limit}]]
}

foreach item $pending {
  if {$item in $judged && $item ni $opened} {
    incr failed
    puts "check: FAIL pending: signoff/pending lists check-floorplan:$item, which no longer fails"
  }
}
puts "check: $passed passed, $failed failed, [llength $opened] open"
if {$failed} { exit 1 }
