# SRAM clock lead

# Move each SRAM clock pin up the tree so that it arrives ahead of the flops
# that capture its read data. The tree builder clocks an SRAM about level
# with its flops, and the carry macros' read path cannot give up the
# difference. A new clock buffer by the SRAM is driven from the deepest
# ancestor net that still leaves the lead. Only a net that a strong buffer
# drives will do, because a clock gate or a small pad cell cannot drive the
# wire out to the SRAM.
source /opt/signoff/sdc.tcl

# Take the slow corner where the session has several
proc ::dpi_slow {corners} {
  if {[dict exists $corners slow]} { return [dict get $corners slow] }
  return [lindex [dict values $corners] 0]
}

proc ::dpi_sram_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [::dpi_slow [dict get $times clk_core]]
}

# Find the flops that an SRAM port's read data reaches first, through any
# logic, by walking the netlist forward from its DOUT pins.
proc ::dpi_read_flops {inst side} {
  set flops {}
  set seen {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[string match ${side}_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set cell [$load getInst]
        if {[dict exists $seen [$cell getName]]} continue
        dict set seen [$cell getName] 1
        if {[[$cell getMaster] isSequential]} {
          lappend flops $cell
          continue
        }
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set nets $next
  }
  return $flops
}

# With estimate 0 the wires stay as the session has them, such as the
# extracted wires of the routed ECO, and are not estimated afterwards.
proc ::dpi_sram_lead {lead_ns buffer {estimate 1}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set sinks [dict get [::clock_arrival::latencies {}] clk_core]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set name [$inst getName]
    set writers {}
    set lead_net ""
    foreach iterm [$inst getITerms] {
      set port [[$iterm getMTerm] getName]
      if {$port ni {A_CLK B_CLK} || [$iterm getNet] eq "NULL"} continue
      set clock_pin [get_pins $name/$port]

      # Find the earliest capture of the read data
      set side [string index $port 0]
      set capture ""
      foreach flop [::dpi_read_flops $inst $side] {
        foreach pin [get_pins -quiet -of_objects [get_cells [$flop getName]]] {
          if {![dict exists $sinks $pin]} continue
          set time [::dpi_slow [dict get $sinks $pin]]
          if {$capture eq "" || $time < $capture} { set capture $time }
        }
      }
      if {$capture eq ""} {
        lappend writers $iterm
        continue
      }

      # Walk up the tree to a net early enough for the new buffer
      set goal [expr {$capture - $lead_ns * 1e-9 - 0.15e-9}]
      set short [expr {$capture - [::dpi_sram_arrival $clock_pin] < $lead_ns * 1e-9}]
      set net [$iterm getNet]
      set chosen ""
      while {1} {
        set driver ""
        foreach candidate [$net getITerms] {
          if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} break
        set input ""
        foreach candidate [[$driver getInst] getITerms] {
          if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} { set input $candidate }
        }
        if {$input eq ""} break
        set net [$input getNet]
        set arrival [::dpi_sram_arrival [get_pins [[$driver getInst] getName]/[[$input getMTerm] getName]]]
        set own [expr {[$driver getInst] eq [$block findInst "sram_clock_${name}_$port"]}]
        set strong [expr {[[[$driver getInst] getMaster] getName] in {sg13g2_buf_8 sg13g2_buf_16}}]
        if {$arrival <= $goal && $strong && ($own || [llength [$net getITerms]] < 8)} {
          # Where the lead is short, pass over a net that would have to cross
          # an SRAM to reach the lead buffer and take an earlier one, up to
          # 1.2 ns earlier, which the pad below takes up again.
          set lead_buffer [$block findInst "sram_clock_${name}_$port"]
          if {$short && $arrival >= $goal - 1.2e-9 && $lead_buffer ne "NULL"
              && [[::dpi_input_clock $lead_buffer] getNet] ne $net
              && [::dpi_crosses_sram $net $lead_buffer]} {
            puts "sram_clocks: $name/$port passes over [$net getName], which would cross an SRAM"
            continue
          }
          set chosen $net
          break
        }
      }
      if {$chosen eq ""} {
        puts "sram_clocks: $name/$port found no early enough net"
        continue
      }

      # Hook an earlier lead buffer on that net instead, as in the ECO.
      # A net that would have to cross an SRAM to reach the buffer was passed
      # over above: the router reroutes it on Metal5 alone there, between the
      # macro grid's straps, and shorted to them.
      set label "sram_clock_${name}_$port"
      set buffer_inst [$block findInst $label]
      if {$buffer_inst ne "NULL"} {
        set input [::dpi_input_clock $buffer_inst]
        if {[$input getNet] ne $chosen && [::dpi_crosses_sram $chosen $buffer_inst]} {
          puts "sram_clocks: $name/$port keeps its lead net, as [$chosen getName] would cross an SRAM"
        } elseif {[$input getNet] ne $chosen} {
          lappend ::dpi_touched_nets [$input getNet] $chosen
          $input disconnect
          $input connect $chosen
          incr moved
        }
        set lead_net [$iterm getNet]
        continue
      }

      # Drive the SRAM pin from a new buffer on that net
      set buffer_inst [odb::dbInst_create $block $master $label]
      set buffer_net [odb::dbNet_create $block "sram_clock_${name}_${port}_net"]
      $buffer_net setSigType CLOCK
      $iterm disconnect
      $iterm connect $buffer_net
      foreach buffer_iterm [$buffer_inst getITerms] {
        set mterm [$buffer_iterm getMTerm]
        switch [$mterm getSigType] {
          POWER   { $buffer_iterm connect [$block findNet VDD] }
          GROUND  { $buffer_iterm connect [$block findNet VSS] }
          default { $buffer_iterm connect [expr {[$mterm getIoType] eq "INPUT" ? $chosen : $buffer_net}] }
        }
      }
      set box [$iterm getBBox]
      $buffer_inst setLocation [$box xMin] [$box yMin]
      $buffer_inst setPlacementStatus PLACED
      set lead_net $buffer_net
      incr moved
    }

    # Clock a write-only port with its macro's read port, to keep the
    # macro's two clock pins together within the skew
    if {$lead_net ne ""} {
      foreach iterm $writers {
        if {[$iterm getNet] eq $lead_net} continue
        $iterm disconnect
        $iterm connect $lead_net
        incr moved
      }
    }
  }
  if {$estimate} { estimate_parasitics -placement }
  puts "sram_clocks: $moved SRAM clock pins moved up the tree"
}

# Clock fanout
# The tree builder gives the root buffer of some gated subtrees up to 32
# loads, against the kit's fanout limit of 8. Split such a net: clones of its
# driver on the same input each take a share of the loads, which keeps their
# arrival level. Each clone is placed beside its driver, because the input
# net is often a clock gate's output, and the gate's weak drive cannot carry
# a wire out to the loads (0.46 ns and 0.53 ns of slew over 300 um in r28).
proc ::dpi_split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
    }
    if {$driver eq "" || [llength $loads] <= $limit} continue

    # Order the loads by place so that each share is local
    set placed {}
    foreach iterm $loads {
      set box [[$iterm getInst] getBBox]
      lappend placed [list [$box xMin] [$box yMin] $iterm]
    }
    set loads [lmap entry [lsort -integer -index 1 [lsort -integer -index 0 $placed]] {lindex $entry 2}]
    set inst [$driver getInst]
    if {![string match *buf* [[$inst getMaster] getName]]} continue
    set input [::dpi_input_clock $inst]
    if {$input eq ""} continue

    # Keep the first share on the driver and move each further share to a clone
    set shares [expr {([llength $loads] + $limit - 1) / $limit}]
    for {set share 1} {$share < $shares} {incr share} {
      set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split$share"]
      set out [odb::dbNet_create $block "[$net getName]_split$share"]
      $out setSigType CLOCK
      foreach iterm [$clone getITerms] {
        set mterm [$iterm getMTerm]
        switch [$mterm getSigType] {
          POWER   { $iterm connect [$block findNet VDD] }
          GROUND  { $iterm connect [$block findNet VSS] }
          default { $iterm connect [expr {[$mterm getIoType] eq "INPUT" ? [$input getNet] : $out}] }
        }
      }
      set box [$inst getBBox]
      $clone setLocation [$box xMin] [$box yMin]
      $clone setPlacementStatus PLACED
      foreach iterm [lrange $loads [expr {$share * $limit}] [expr {($share + 1) * $limit - 1}]] {
        $iterm disconnect
        $iterm connect $out
      }
      incr split
    }
  }
  estimate_parasitics -placement
  puts "sram_clocks: $split clock buffers added to keep each clock net within $limit loads"
}

proc ::dpi_crosses_sram {net inst} {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach iterm [$net getITerms] {
    set pin [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$pin xMin])}]
    set y0 [expr {min($y0, [$pin yMin])}]
    set x1 [expr {max($x1, [$pin xMax])}]
    set y1 [expr {max($y1, [$pin yMax])}]
  }
  foreach sram [[ord::get_db_block] getInsts] {
    if {[[$sram getMaster] getType] ne "BLOCK"} continue
    set macro [$sram getBBox]
    if {[$macro xMin] < $x1 && [$macro xMax] > $x0 && [$macro yMin] < $y1 && [$macro yMax] > $y0} { return 1 }
  }
  return 0
}

proc ::dpi_input_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return ""
}

# Local clock buffers
# The tree builder hangs some registers on nets whose driver stands several
# hundred microns away: a trunk net with one register at its far end, or a
# gated bank spread over the core. Their clock pins then see 150 to 400 ps
# of slew at the typical corner. Give each group of such sinks a buffer of
# its own beside them.
proc ::dpi_local_clock_sinks {reach_um buffer {estimate 1}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($reach_um * $dbu)}]
  set master [[ord::get_db] findMaster $buffer]
  set added 0
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] - driver_x driver_y

    # Find the registers beyond reach of the driver
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![[[$iterm getInst] getMaster] isSequential]} continue
      lassign [$iterm getAvgXY] - x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} { lappend far [list $x $y $iterm] }
    }

    # Group them around the farthest and drive each group from a new buffer
    while {[llength $far]} {
      set far [lsort -integer -decreasing -index 0 $far]
      lassign [lindex $far 0] seed_x seed_y
      set group {}
      set rest {}
      foreach entry $far {
        lassign $entry x y iterm
        if {[llength $group] < 8 && abs($x - $seed_x) + abs($y - $seed_y) <= $reach / 2} {
          lappend group $entry
        } else {
          lappend rest $entry
        }
      }
      set far $rest
      set label "clock_local_$added"
      set local [odb::dbInst_create $block $master $label]
      set out [odb::dbNet_create $block "${label}_net"]
      $out setSigType CLOCK
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        lassign $entry x y iterm
        $iterm disconnect
        $iterm connect $out
        incr sum_x $x
        incr sum_y $y
        incr moved
      }
      foreach iterm [$local getITerms] {
        set mterm [$iterm getMTerm]
        switch [$mterm getSigType] {
          POWER   { $iterm connect [$block findNet VDD] }
          GROUND  { $iterm connect [$block findNet VSS] }
          default { $iterm connect [expr {[$mterm getIoType] eq "INPUT" ? $net : $out}] }
        }
      }
      $local setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $local setPlacementStatus PLACED
      incr added
    }
  }
  if {$estimate} { estimate_parasitics -placement }
  puts "sram_clocks: $added local clock buffers for $moved registers beyond $reach_um um of their driver"
}
