# Hand-off views of the second revision

set results $::env(DPI_RESULTS)
set views $::env(DPI_VIEWS)
set corner $::env(DPI_CORNER)
set sdc $::env(DPI_SDC)
file mkdir $views

# Load one corner
# Each corner's timing view is written in a session of its own, because
# with several corners loaded the clock-to-output of one leaks into another.
set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $libraries $corner] cell_lib sram_suffix
read_db $results/6_final.odb
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cell_lib.lib
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "BLOCK"} {
      read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/[$master getName]_$sram_suffix.lib
    }
  }
}

# Read the revision's functional constraints without drivers
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
set ::DPI_VIEW 1
read_sdc $sdc
read_spef $results/6_final.spef

# Write the timing view
# The clock port's latency is part of the view, so the source latency is zero.
set_clock_latency -source 0 [all_clocks]
write_timing_model -cell_name dpi $views/dpi_$corner.lib
puts "views: wrote $views/dpi_$corner.lib"

# Write the layout-independent views once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/dpi.lef
  file copy -force $results/6_final.v $views/dpi.v
  file copy -force $results/6_final.gds $views/dpi.gds
  file copy -force $results/6_final.spef $views/dpi.spef
  file copy -force $sdc $views/dpi.sdc
  puts "views: wrote dpi.lef, dpi.v, dpi.gds, dpi.spef and dpi.sdc in $views"
}
