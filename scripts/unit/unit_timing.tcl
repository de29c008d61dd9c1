# Aligner register-to-register depth
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $::env(UNIT_NETLIST)
link_design dpi_aligner
create_clock -name clk -period 8.0 [get_ports clk]

proc depth {label to {from ""}} {
  if {$from eq ""} { set from [all_registers -clock_pins] }
  if {[llength $to] == 0 || [llength $from] == 0} { puts [format "%-14s no such registers" $label]; return }
  set pes [find_timing_paths -from $from -to $to -group_path_count 1]
  if {[llength $pes] == 0} { puts [format "%-14s no path" $label]; return }
  set pe [lindex $pes 0]
  set cells 0
  set buffers 0
  set start ""
  foreach pt [get_property $pe points] {
    set pin [get_property $pt pin]
    if {[get_property $pin direction] ne "output"} { continue }
    set inst [get_cells -of_objects $pin]
    set ref [get_property $inst ref_name]
    if {$start eq ""} { set start [get_full_name $inst]; continue }
    incr cells
    if {[string match sg13g2_buf_* $ref]} { incr buffers }
  }
  puts [format "%-14s arrival %.3f ns  slack %.3f ns  %2d cells (%2d buffers)  from %s to %s" $label \
    [get_property [lindex [get_property $pe points] end] arrival] [get_property $pe slack] $cells $buffers $start \
    [get_full_name [get_cells -of_objects [get_property $pe endpoint]]]]
}

depth all [all_registers -data_pins]
foreach family {rem_gt rem_eq live p0 args_eq0 elems_eq0 items0 last al_hash} {
  depth $family [get_pins -quiet "${family}*/D"]
}
# phase bits: p0 flops, or the live flops from PHASE_LO up where they keep that name
proc phase_pins {pin} {
  set pins [get_pins -quiet "p0*/$pin"]
  if {[info exists ::env(PHASE_LO)]} {
    foreach p [get_pins -quiet "live*/$pin"] {
      if {[regexp {live\[(\d+)\]} [get_full_name $p] -> bit] && $bit >= $::env(PHASE_LO)} { lappend pins $p }
    }
  }
  return $pins
}
depth phase [phase_pins D]
depth phase>any [all_registers -data_pins] [phase_pins CLK]
depth phase>rem_gt [get_pins rem_gt*/D] [phase_pins CLK]
depth phase>phase [phase_pins D] [phase_pins CLK]
depth phase>args_eq [get_pins args_eq0*/D] [phase_pins CLK]
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -group_path_count 3 -endpoint_path_count 1 -unique_paths_to_endpoint -digits 3
