# Port path slack of a final database at one corner

set results $::env(DPI_RESULTS)
set corner $::env(DPI_CORNER)
set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $libraries $corner] cell_lib sram_suffix

# Load the corner, the revision's functional constraints and the SPEF
read_db $results/6_final.odb
define_corners $corner
read_liberty -corner $corner $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cell_lib.lib
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "BLOCK"} {
      read_liberty -corner $corner $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/[$master getName]_$sram_suffix.lib
    }
  }
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(DPI_SDC)
read_spef $results/6_final.spef

# Report the worst port paths
source [file join [file dirname [info script]] port_slack.tcl]
::dpi_port_slack $::env(DPI_LABEL) $corner
report_worst_slack -max
report_worst_slack -min
