# Slew and capacitance repair on extracted wires

# repair_design judges a net by its Steiner estimate, which misses the nets
# that detour round an SRAM. This repair reads the misses from timing on the
# extracted wires instead, and buffers each missing net once, beside its
# driver.
proc ::dpi_report_pins {kind} {
  set file [file join $::env(DPI_REPORTS) 5_eco_slew_$kind.rpt]
  report_check_types -max_$kind -violators > $file
  set channel [open $file]
  set pins {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
  }
  close $channel
  return $pins
}

proc ::dpi_repair_extracted_slew {buffer} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

  # Check against 0.70 ns, under the SDC's limit of 0.75 ns. The wires are
  # read with sign-off's corner capacitance, and the margin covers the hold
  # step's buffers, which come later.
  set_max_transition 0.70 [current_design]

  # Group the missing pins by net
  # The report gives timing names, which differ from the database's escaped
  # ones, so each pin is found through timing.
  set misses [dict create]
  set unresolved 0
  foreach name [concat [::dpi_report_pins slew] [::dpi_report_pins capacitance]] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { incr unresolved; continue }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} { incr unresolved; continue }
    dict lappend misses [[$iterm getNet] getId] [list $iterm $pin]
  }

  set buffered 0
  set at_driver 0
  set skipped 0
  dict for {id entries} $misses {
    lassign [lindex $entries 0] first first_pin
    set net [$first getNet]
    set timing_net [get_nets -of_objects $first_pin]

    # Leave clock nets to the tree, and SRAM and port drivers alone
    if {[$net getSigType] eq "CLOCK"} { incr skipped; continue }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] getType] eq "BLOCK"} { incr skipped; continue }

    # Sort the missing pins into the driver and its loads
    set driver_misses 0
    set loads {}
    set seen {}
    foreach entry $entries {
      lassign $entry iterm pin
      if {$iterm eq $driver} { set driver_misses 1; continue }
      if {![$iterm isInputSignal] || [dict exists $seen [$iterm getId]]} continue
      dict set seen [$iterm getId] 1
      lappend loads [list $iterm $pin]
    }
    lassign [$driver getAvgXY] - dx dy

    # Buffer beside the driver, for all loads when its own pin misses
    # A buffer halfway to the far loads, tried first, still missed at its own
    # input where the driver was weak.
    set label slew_buffer_$buffered
    set location [list [expr {double($dx) / $units}] [expr {double($dy) / $units}]]
    if {$driver_misses || ![llength $loads]} {
      incr at_driver
      insert_buffer -net $timing_net -buffer_cell $buffer -buffer_name $label -net_name ${label}_net \
        -location $location
    } else {
      set pins [lmap load $loads {lindex $load 1}]
      insert_buffer -net $timing_net -load_pins $pins -buffer_cell $buffer -buffer_name $label \
        -net_name ${label}_net -location $location
    }
    lappend ::dpi_touched_nets $net
    incr buffered
  }
  puts "slew_repair: [dict size $misses] nets over a slew or capacitance limit, $buffered buffered ($at_driver with all loads), $skipped left alone, $unresolved pins not found"
}
