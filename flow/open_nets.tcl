# Open net count

# Count the signal nets with two or more pins and no wire
proc ::dpi_open_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend names [$net getName] }
  }
  return $names
}

# List the signal input pins of standard cells that are on no net, or on a
# net that nothing drives. A repair that stops half way can leave a cell so
# (run r41's second revision: place41066, sg13g2_buf_4, with both pins open).
proc ::dpi_open_inputs {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      set driven 0
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} { set driven 1 }
        }
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] in {INPUT INOUT}} { set driven 1 }
        }
      }
      if {!$driven} { lappend pins "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
  return $pins
}

# Check a database given by DPI_DB: its wires and its input pins, or with
# DPI_OPEN=inputs its input pins only, which a placed database can be held to
if {[info exists ::env(DPI_DB)]} {
  read_db $::env(DPI_DB)
  set status 0
  if {![info exists ::env(DPI_OPEN)] || $::env(DPI_OPEN) ne "inputs"} {
    set open [::dpi_open_nets]
    if {[llength $open]} {
      puts "open_nets: FAIL [llength $open] nets without wires, first [lrange $open 0 4]"
      set status 1
    } else {
      puts "open_nets: PASS every signal net is routed"
    }
  }
  set open [::dpi_open_inputs]
  if {[llength $open]} {
    puts "open_nets: FAIL [llength $open] input pins undriven, first [lrange $open 0 4]"
    set status 1
  } else {
    puts "open_nets: PASS every input pin of a standard cell is driven"
  }
  exit $status
}
