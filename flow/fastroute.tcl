# Global routing layers

# Keep Metal2 and Metal3 loose, where detailed routing crowds. Metal4 and
# Metal5 carry the clocks and stay at a fifth of their use, so they are
# derated little; at 0.15 the clocks overflowed by the SRAM corners.
# Metal3 at 0.45 left the timing-driven placements of runs r18 and r21 one
# track short in a few tiles of the policy channel (95 and 10 overflows),
# on Metal5 and Metal3. At 0.35 neither overflowed in a scratch route, and
# the flow's own route of r23 overflowed by 17, on Metal5 alone.
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-Metal5 0.05

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Keep clock nets on Metal4 and Metal5, as the tree builder assumed
set_routing_layers -clock Metal4-Metal5
