# Placed timing report

set database [expr {[info exists ::env(DPI_DB)] ? $::env(DPI_DB) : "build/flow/placed.odb"}]
set report [expr {[info exists ::env(DPI_REPORT)] ? $::env(DPI_REPORT) : "build/flow/timing.rpt"}]

read_db $database

source [file join [file dirname [info script]] corners.tcl]

set ::env(SIGNOFF_MODE) func
read_sdc constraints/dpi.sdc
estimate_parasitics -placement

# Sum slack per path group over every endpoint.
set out [open $report w]
puts $out "$database, mode func, slow corner, parasitics estimated from placement, 5% derates"
foreach group {clk_core clk_cfg asynchronous} {
  set ends [find_timing_paths -path_group $group -sort_by_slack -group_path_count 1000000 -endpoint_path_count 1]
  if {[llength $ends] == 0} continue
  set total 0.0
  set failing 0
  foreach end $ends {
    set slack [$end slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  set line [format "%s setup: WNS %.3f ns, TNS %.1f ns, %d of %d endpoints failing" $group \
    [sta::time_sta_ui [[lindex $ends 0] slack]] [sta::time_sta_ui $total] $failing [llength $ends]]
  puts $line
  puts $out $line
}
close $out

# Worst paths: overall, out of and into the SRAMs, and between registers.
set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
set format {-corner slow -format full_clock_expanded -fields {fanout cap slew} -digits 3}
report_checks -path_delay max -group_path_count 3 {*}$format >> $report
report_checks -path_delay max -from $srams {*}$format >> $report
report_checks -path_delay max -to $srams {*}$format >> $report
report_checks -path_delay max -from [all_registers] -to [all_registers -data_pins] {*}$format >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "timing: report in $report"
