# Before global routing
#
# Repair on the global routes leaves out the smallest buffer, as placement
# and the tree's repair do.
set_dont_use sg13g2_buf_1
