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

# Check a database given by DPI_DB
if {[info exists ::env(DPI_DB)]} {
  read_db $::env(DPI_DB)
  set open [::dpi_open_nets]
  if {[llength $open]} {
    puts "open_nets: FAIL [llength $open] nets without wires, first [lrange $open 0 4]"
    exit 1
  }
  puts "open_nets: PASS every signal net is routed"
}
