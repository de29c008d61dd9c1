# Slow and fast corners

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Read the Liberty of both corners, SRAMs included
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "BLOCK"} {
      read_liberty -corner slow $sram_lib/[$master getName]_slow_1p08V_125C.lib
      read_liberty -corner fast $sram_lib/[$master getName]_fast_1p32V_m55C.lib
    }
  }
}
source [file join [file dirname [info script]] parasitics.tcl]
