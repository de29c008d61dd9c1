# Clock wire estimate

# Estimate clock wires on Metal4, where global routing puts them, rather
# than with the platform's mixed figure, which is four times as resistive
# and makes the tree builder add buffers that the routed tree doesn't need.
set_wire_rc -clock -layer Metal4
