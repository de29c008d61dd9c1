# Clock branch balance

# The tree builder builds each gated bank as a tree of its own below its
# clock gate and matches it to the register tree only coarsely, so banks
# land up to 0.4 ns either side of the ungated registers (run r29). Pad every
# early branch with delay cells at its input until its latest register meets
# the latest register of the clock, measured with the timer at the slow
# corner. A branch is padded whole where its registers lie within the width
# given; a wider one is split into its children.
source /opt/signoff/sdc.tcl

# Delay cells, longest first, with their delay at the slow corner into a
# small load. The figures are a little high, so that a pass pads short and
# the next one tops up.
set ::dpi_pad_cells {
  sg13g2_dlygate4sd3_1 0.66
  sg13g2_dlygate4sd2_1 0.38
  sg13g2_dlygate4sd1_1 0.30
  sg13g2_buf_2 0.13
}

# Clock input of a clock cell: CLK on a clock gate, else its one input
proc ::dpi_clock_input {inst} {
  set found ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getName] eq "CLK"} { return $iterm }
    if {$found eq ""} { set found $iterm }
  }
  return $found
}

# Clock cells from a sink up to the port, nearest first
proc ::dpi_clock_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    lappend chain $inst
    set input [::dpi_clock_input $inst]
    if {$input eq ""} break
    set net [$input getNet]
  }
  return $chain
}

# Insert delay cells in front of a clock input pin
proc ::dpi_pad_pin {iterm cells label} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] - x y
  $iterm disconnect

  # Number past the cells of an earlier pad on the same pin, as in the ECO
  set index 0
  while {[$block findInst "${label}_$index"] ne "NULL" || [$block findNet "${label}_${index}_net"] ne "NULL"} {
    incr index
  }
  foreach name $cells {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $name] "${label}_$index"]
    set out [odb::dbNet_create $block "${label}_${index}_net"]
    $out setSigType CLOCK
    foreach pin [$inst getITerms] {
      set mterm [$pin getMTerm]
      switch [$mterm getSigType] {
        POWER   { $pin connect [$block findNet VDD] }
        GROUND  { $pin connect [$block findNet VSS] }
        default { $pin connect [expr {[$mterm getIoType] eq "INPUT" ? $net : $out}] }
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net $out
    incr index
  }
  $iterm connect $net
}

# Choose delay cells for a delay, longest first
proc ::dpi_pad_choice {delay} {
  set cells {}
  foreach {name time} $::dpi_pad_cells {
    while {$delay >= $time} {
      lappend cells $name
      set delay [expr {$delay - $time}]
    }
  }
  return $cells
}

proc ::dpi_balance_branches {clock width_ns tolerance_ns passes} {
  set block [ord::get_db_block]
  set added 0
  set target ""
  for {set pass 1} {$pass <= $passes} {incr pass} {
    estimate_parasitics -placement
    set sinks [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]

    # Take the latest register of the first pass as the target
    if {$target eq ""} {
      set target 0.0
      dict for {pin corners} $sinks { set target [expr {max($target, [::dpi_slow $corners] * 1e9)}] }
    }

    # Gather each clock cell's registers: earliest, latest and children
    set early {}
    set late {}
    set children {}
    set direct {}
    set roots {}
    set latest 0.0
    dict for {pin corners} $sinks {
      set time [expr {[::dpi_slow $corners] * 1e9}]
      set latest [expr {max($latest, $time)}]
      set iterm [sta::sta_to_db_pin $pin]
      set chain [::dpi_clock_chain $iterm]
      if {[llength $chain]} { dict lappend direct [[lindex $chain 0] getName] [list $iterm $time] }
      set below ""
      foreach inst $chain {
        set name [$inst getName]
        if {![dict exists $early $name] || $time < [dict get $early $name]} { dict set early $name $time }
        if {![dict exists $late $name] || $time > [dict get $late $name]} { dict set late $name $time }
        if {$below ne ""} { dict set children $name $below 1 }
        set below $name
      }
      if {$below ne ""} { dict set roots $below 1 }
    }

    # Walk down from the root and pad each early branch that is narrow enough
    set padded 0
    set cells 0
    set stack [dict keys $roots]
    while {[llength $stack]} {
      set name [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      set short [expr {$target - [dict get $late $name]}]
      set wide [expr {[dict get $late $name] - [dict get $early $name] > $width_ns}]
      set choice [::dpi_pad_choice $short]
      if {$short > $tolerance_ns && !$wide && [llength $choice]} {
        ::dpi_pad_pin [::dpi_clock_input [$block findInst $name]] $choice "clock_pad_${added}"
        incr added
        incr padded
        incr cells [llength $choice]
        continue
      }

      # Go down to the children, and pad early registers on this net one by one
      if {[dict exists $children $name]} { lappend stack {*}[dict keys [dict get $children $name]] }
      if {![dict exists $direct $name]} continue
      foreach entry [dict get $direct $name] {
        lassign $entry iterm time
        set choice [::dpi_pad_choice [expr {$target - $time}]]
        if {$target - $time <= $tolerance_ns || ![llength $choice]} continue
        ::dpi_pad_pin $iterm $choice "clock_pad_${added}"
        incr added
        incr padded
        incr cells [llength $choice]
      }
    }
    puts "clock_balance: $clock pass $pass, latest register [format %.3f $latest] ns against [format %.3f $target], $padded branches padded with $cells cells"
    if {!$padded} break
  }
  estimate_parasitics -placement
}

# SRAM clock pad
# After the lead buffers are hooked up the tree, pad each one so that its
# SRAM's clock pins arrive lead_ns ahead of the earliest flop that captures
# the read data, and no earlier. The delay cells pad short of the excess, by
# up to the smallest cell's delay. Given floor_ns, one more of the smallest
# cell goes in where the lead still reaches floor_ns with it at its listed
# delay, which is a little high, so that a lead ends within about half that
# delay of lead_ns. With estimate 0 the pad is judged on the wires that the
# session has, such as the extracted wires of the routed ECO.
proc ::dpi_sram_pad {lead_ns tolerance_ns {floor_ns ""} {estimate 1}} {
  set block [ord::get_db_block]
  set sinks [dict get [::clock_arrival::latencies {}] clk_core]
  set padded 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set name [$inst getName]
    foreach port {A_CLK B_CLK} {
      set buffer [$block findInst "sram_clock_${name}_$port"]
      if {$buffer eq "NULL"} continue
      set capture ""
      foreach flop [::dpi_read_flops $inst [string index $port 0]] {
        foreach pin [get_pins -quiet -of_objects [get_cells [$flop getName]]] {
          if {![dict exists $sinks $pin]} continue
          set time [::dpi_slow [dict get $sinks $pin]]
          if {$capture eq "" || $time < $capture} { set capture $time }
        }
      }
      if {$capture eq ""} continue

      # The latest clock pin that the buffer drives sets the pad
      set lead_net [[$buffer findITerm X] getNet]
      if {$lead_net eq "NULL"} continue
      set arrival ""
      foreach iterm [$lead_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {![dict exists $sinks $pin]} continue
        set time [::dpi_slow [dict get $sinks $pin]]
        if {$arrival eq "" || $time > $arrival} { set arrival $time }
      }
      if {$arrival eq ""} continue
      set short [expr {($capture - $arrival) * 1e9 - $lead_ns}]
      set choice [::dpi_pad_choice $short]
      if {$floor_ns ne "" && $short > $tolerance_ns} {
        set padded_ns 0.0
        foreach cell $choice { set padded_ns [expr {$padded_ns + [dict get $::dpi_pad_cells $cell]}] }
        lassign [lrange $::dpi_pad_cells end-1 end] smallest smallest_ns
        if {($capture - $arrival) * 1e9 - $padded_ns - $smallest_ns >= $floor_ns} { lappend choice $smallest }
      }
      if {$short <= $tolerance_ns || ![llength $choice]} {
        puts "sram_clocks: $name/$port leads by [format %.3f [expr {($capture - $arrival) * 1e9}]] ns, not padded"
        continue
      }
      ::dpi_pad_pin [::dpi_clock_input $buffer] $choice "sram_pad_${name}_$port"
      puts "sram_clocks: $name/$port leads by [format %.3f [expr {($capture - $arrival) * 1e9}]] ns, padded with [llength $choice] cells"
      incr padded
    }
  }
  if {$estimate} { estimate_parasitics -placement }
  puts "sram_clocks: $padded SRAM lead buffers padded"
}
