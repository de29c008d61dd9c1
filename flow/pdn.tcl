# dpi power grid

# Sizing for 3% static drop per rail (36 mV at 1.2 V), taking about 85 mA
# (100 mW) over the 3.78 mm2 core and twice the mean density at a hot spot
# (6.6e-8 A/um2 over the logic):
#   TopMetal1, 6 um at 100.8 um per net, 0.021 ohm/sq: 5.6 ohm along the
#     1,588 um core, 3.5 mA a strap. Fed only at the north and south edges
#     it drops I R / 8 = 2.5 mV, and less where the chip's straps cross it.
#   Metal1 rails, 0.44 um, 0.135 ohm/sq (0.31 ohm/um), one rail of a net
#     every 7.56 um, fed every 100.8 um: j r L^2 / 8 = 0.2 mV.
#   The via stack from Metal1 to TopMetal1 carries 50 uA through about
#     20 ohm: 1 mV.
#   Metal5 over an SRAM, 4 um at 20.16 um per net, fed by every TopMetal1
#     strap that crosses it: under 0.1 mV for 5 mA a macro.
# Together that is about 4 mV (0.3%), which leaves most of the limit to the
# chip's grid above this block.

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with the TopMetal1 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 75.6 -offset 20.79
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 100.8 -offset 25.2
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# Cross the SRAMs' upright Metal4 supply pins with Metal5 straps.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 4.0 -pitch 20.16 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
