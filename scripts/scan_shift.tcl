# Scan netlist and chain trace

set database $::env(SCAN_DB)
set work $::env(SCAN_WORK)
set chain_count $::env(SCAN_CHAINS)

read_db $database
set block [ord::get_db_block]

# Write the netlist for simulation
write_verilog $work/netlist.v
puts "scan-shift: netlist written to $work/netlist.v"

# Follow a net through buffers and inverters to the scan pins and scan ports
# that it reaches. Each load comes back with the inversions on its way.
proc scan_loads {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inversions
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $inversions] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst $inversions]
      } elseif {[regexp {_(buf|inv|dlygate)} $master]} {
        set step [expr {[string match *_inv_* $master] ? 1 : 0}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend queue [list [$output getNet] [expr {$inversions + $step}]] }
        }
      }
    }
  }
  return $found
}

# Count the scan flops
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL" && ![string match *lgcp* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

# Trace each chain from its scan_in port
set file [open $work/chains.txt w]
set chained 0
for {set index 0} {$index < $chain_count} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL"} {
    puts $file "$index 0 none 0"
    puts "scan-shift: chain $index has no port scan_in\[$index\]"
    continue
  }
  set net [$port getNet]
  set length 0
  set inversions 0
  set ending ""
  while {$ending eq ""} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set ending "[llength $loads]-loads"
      break
    }
    lassign [lindex $loads 0] kind what step
    set inversions [expr {$inversions + $step}]
    if {$kind eq "port"} {
      set ending $what
      break
    }
    incr length
    set net [[$what findITerm Q] getNet]
    if {$length > $scan_flops} { set ending "loop" }
  }
  set chained [expr {$chained + $length}]
  puts $file "$index $length $ending [expr {$inversions % 2}]"
  puts "scan-shift: chain $index traced, $length flops from scan_in\[$index\] to $ending"
}
close $file

set file [open $work/coverage.txt w]
puts $file "$chained $scan_flops"
close $file
puts "scan-shift: $chained of $scan_flops scan flops traced on a chain"
