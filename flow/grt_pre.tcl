# Before global routing
#
# Repair on the global routes leaves out the smallest buffer, as placement
# and the tree's repair do, and this stage notes the cells it starts with,
# so that its end can take out the chains that the repair strings.
source [file join [file dirname [info script]] chain_buffers.tcl]
set_dont_use sg13g2_buf_1
set ::dpi_grt_cells [::dpi_inst_names]
