# Slew and capacitance repair on extracted wires

# repair_design judges a net by its Steiner estimate, which misses the nets
# that detour round an SRAM. This repair reads the misses from timing on the
# extracted wires instead, and buffers each net once: at its driver where
# the driver itself misses, or halfway to the missing loads where only the
# far loads do.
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

proc ::dpi_repair_extracted_slew {near far} {
  set block [ord::get_db_block]
  set misses [dict create]
  foreach pin [concat [::dpi_report_pins slew] [::dpi_report_pins capacitance]] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    dict lappend misses [[$iterm getNet] getName] $iterm
  }

  set buffered 0
  set skipped 0
  dict for {name iterms} $misses {
    set net [$block findNet $name]

    # Leave clock nets to the tree, and SRAM and port drivers alone
    if {[$net getSigType] eq "CLOCK"} { incr skipped; continue }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] getType] eq "BLOCK"} { incr skipped; continue }

    # Buffer at the driver when its own pin misses, else halfway to the far loads
    set loads {}
    foreach iterm [lsort -unique $iterms] {
      if {$iterm ne $driver && [$iterm isInputSignal]} { lappend loads $iterm }
    }
    lassign [$driver getAvgXY] ok dx dy
    set units [$block getDbUnitsPerMicron]
    if {[lsearch -exact $iterms $driver] >= 0 || ![llength $loads]} {
      insert_buffer -net [get_nets $name] -buffer_cell $near \
        -buffer_name slew_buffer_$buffered -net_name slew_net_$buffered -location [list [expr {double($dx) / $units}] [expr {double($dy) / $units}]]
    } else {
      set sx 0
      set sy 0
      set pins {}
      foreach load $loads {
        lassign [$load getAvgXY] ok lx ly
        set sx [expr {$sx + $lx}]
        set sy [expr {$sy + $ly}]
        lappend pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      }
      set cx [expr {($dx + $sx / [llength $loads]) / 2.0 / $units}]
      set cy [expr {($dy + $sy / [llength $loads]) / 2.0 / $units}]
      insert_buffer -net [get_nets $name] -load_pins $pins -buffer_cell $far \
        -buffer_name slew_buffer_$buffered -net_name slew_net_$buffered -location [list $cx $cy]
    }
    lappend ::dpi_touched_nets $net
    incr buffered
  }
  puts "slew_repair: [dict size $misses] nets over a slew or capacitance limit, $buffered buffered, $skipped left alone"
}
