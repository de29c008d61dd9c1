# After the clock tree
#
# The tree builder has built both trees. This stage splits the gated trees'
# overloaded roots, hooks the SRAM clocks up the tree, gives far registers a
# local buffer, pads the early branches of clk_core to its latest register
# and the SRAM clocks to their lead, and lengthens both trees to the plan's
# insertion delay. It then reads the constraints again so that the port
# budgets count from the built tree, repairs hold and legalizes.

set flow_dir [file dirname [info script]]
source $flow_dir/clock_wires.tcl
source $flow_dir/clock_insertion.tcl
source $flow_dir/sram_clocks.tcl
source $flow_dir/clock_balance.tcl

# With the tree named as built, the arrival measure propagates the clocks.
set ::clock_tree_built 1
estimate_parasitics -placement
::dpi_split_clock_fanout 8
::dpi_split_clock_fanout 8
::dpi_sram_lead 0.35 sg13g2_buf_16
::dpi_local_clock_sinks 250 sg13g2_buf_4
::dpi_balance_branches clk_core 0.08 0.04 3
::dpi_sram_pad 0.3 0.04
::dpi_root_chain clk_core 2.7
::dpi_root_chain clk_cfg 2.7
detailed_placement

# The port budgets now take a reference pin at the registers' mean arrival.
source $::env(DPI_SDC)
estimate_parasitics -placement
# Setup repair here strings buffers in series as placement's does: at run
# r36's tree, 27 of them within 25 um, mostly sg13g2_buf_1, put 2.6 ns into
# the worst aligner path, and they stayed there to sign-off. The smallest
# buffer is left out, and every buffer that this repair added and that only
# lengthens a chain is removed again.
source [file join $flow_dir chain_buffers.tcl]
set_dont_use sg13g2_buf_1
set cells_before [::dpi_inst_names]
repair_timing -setup -skip_last_gasp -skip_buffer_removal -max_passes 2
::dpi_remove_new_chains $cells_before cts_post
detailed_placement
estimate_parasitics -placement
repair_timing_helper -hold
detailed_placement
check_placement -verbose
