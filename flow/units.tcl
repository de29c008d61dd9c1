# Cell count per unit

yosys -import
package require json

set results [expr {[info exists ::env(DPI_RESULTS)] ? $::env(DPI_RESULTS) : "build/flow/results/ihp-sg13g2/dpi/base"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set report [expr {[info exists ::env(DPI_REPORT)] ? $::env(DPI_REPORT) : "build/flow/units.rpt"}]

foreach lib [concat $liberty [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_*_slow_1p08V_125C.lib]] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
read_rtlil $results/1_1_yosys_canonicalize.rtlil
hierarchy -check -top dpi

# Map the flow's elaborated design again with the units and wrappers kept
# apart and what lies inside them flattened. The flow's flat netlist is
# smaller by what flattening across units merges.
setattr -mod -set keep_hierarchy 1 dpi_* sram_* reset_synchronizer*
flatten
synth -top dpi -run :fine
synth -top dpi -run fine:check
set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2} {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $liberty {*}$dont_use
opt
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $liberty {*}$dont_use -D 8000
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

tee -q -o $report.json stat -json -liberty $liberty
set file [open $report.json]
set stat [json::json2dict [read $file]]
close $file

# Add up the copies that elaboration made of each module, one line a module.
# The top's area counts its units, so only its own part is kept.
set totals [dict create]
dict for {name module} [dict get $stat modules] {
  set base [lindex [split [string trim $name \\] \$] 0]
  set flops 0
  set macros 0
  dict for {type count} [dict get $module num_cells_by_type] {
    if {[string match sg13g2_*df* $type]} { incr flops $count }
    if {[string match RM_IHPSG13_* $type]} { incr macros $count }
  }
  foreach {key value} [list copies 1 cells [expr {[dict get $module num_cells] - $macros}] flops $flops area [dict get $module area]] {
    dict set totals $base $key [expr {([dict exists $totals $base $key] ? [dict get $totals $base $key] : 0) + $value}]
  }
}

set below 0.0
foreach base [dict keys $totals] {
  if {$base ne "dpi"} { set below [expr {$below + [dict get $totals $base area]}] }
}
dict set totals dpi area [expr {[dict get $totals dpi area] - $below}]

set out [open $report w]
puts $out [format "%-22s %6s %8s %8s %12s" module copies cells flops area_um2]
set all_cells 0
set all_flops 0
set all_area 0.0
foreach base [lsort [dict keys $totals]] {
  dict with totals $base {
    puts $out [format "%-22s %6d %8d %8d %12.0f" $base $copies $cells $flops $area]
    incr all_cells $cells
    incr all_flops $flops
    set all_area [expr {$all_area + $area}]
  }
}
puts $out [format "%-22s %6s %8d %8d %12.0f" total - $all_cells $all_flops $all_area]
close $out
set file [open $report]
puts [read $file]
close $file
