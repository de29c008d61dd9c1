# Aligner endpoint spread
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $::env(UNIT_NETLIST)
link_design dpi_aligner
create_clock -name clk -period 8.0 [get_ports clk]
set pes [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] -group_path_count 100000 -endpoint_path_count 1]
set arrivals {}
foreach pe $pes { lappend arrivals [get_property $pe slack] }
set arrivals [lsort -real -increasing $arrivals]
foreach n {1 10 100 500} {
  set sum 0.0
  foreach a [lrange $arrivals 0 [expr {$n - 1}]] { set sum [expr {$sum + $a}] }
  puts -nonewline [format "mean slack of worst %d: %.3f  " $n [expr {$sum / $n}]]
}
set over 0
foreach a $arrivals { if {$a < 2.5} { incr over } }
puts [format "\nendpoints %d, under 2.5 ns of slack: %d" [llength $arrivals] $over]
