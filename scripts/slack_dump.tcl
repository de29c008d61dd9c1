# Endpoint slack dump

# Write the 4,000 worst clk_core endpoints of one database at the slow
# corner in the functional mode, one line each: endpoint, slack, clock skew,
# launch latency, capture delay and arrival, in ns. DPI_PARA is "est" for
# placement estimates or a SPEF; DPI_PROPAGATED 1 times the built tree;
# DPI_WIRES nominal takes the platform's wire figures at both corners, as
# the flow did up to run r28.
read_db $::env(DPI_DB)
source flow/corners.tcl
if {[info exists ::env(DPI_WIRES)] && $::env(DPI_WIRES) eq "nominal"} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}
set ::env(SIGNOFF_MODE) func
if {$::env(DPI_PROPAGATED)} { set ::clock_tree_built 1 }
read_sdc constraints/dpi.sdc
if {$::env(DPI_PARA) eq "est"} {
  estimate_parasitics -placement
} else {
  read_spef -corner slow $::env(DPI_PARA)
}

set paths [find_timing_paths -path_group clk_core -sort_by_slack -group_path_count 4000 -endpoint_path_count 1 -corner slow]
set out [open $::env(DPI_OUT) w]
foreach path $paths {
  set fields [list [$path slack] [$path clk_skew] [$path source_clk_latency] [$path target_clk_delay] [$path data_arrival_time]]
  puts $out "[get_full_name [$path pin]] [lmap value $fields {format %.4f [sta::time_sta_ui $value]}]"
}
close $out
puts "slack_dump: [llength $paths] endpoints in $::env(DPI_OUT)"
