# Deliberate test bug: swap the scan inputs of flop 300 of chain 2 and flop 700 of chain 3

# Find the scan flop that a net feeds, through buffers
proc next_flop {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} { return $inst }
      if {[string match *_buf_* [[$inst getMaster] getName]]} { lappend queue [[$inst findITerm X] getNet] }
    }
  }
  error "no scan flop after [$net getName]"
}

# Walk a chain to the flop at a position
proc chain_flop {index position} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  for {set count 1} {1} {incr count} {
    set flop [next_flop $net]
    if {$count == $position} { return $flop }
    set net [[$flop findITerm Q] getNet]
  }
}

# Cross the two chains
set first [[chain_flop 2 300] findITerm SCD]
set second [[chain_flop 3 700] findITerm SCD]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "fault: swapped the scan inputs of [[$first getInst] getName] and [[$second getInst] getName]"
