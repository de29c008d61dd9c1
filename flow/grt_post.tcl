# After global routing and its repair
#
# Buffers that the repair on the global routes strung in series are taken
# out, the cells are legalized and their nets routed again, and a repair
# round that only sizes, swaps, clones and splits follows, with its own
# incremental route.
global_route -start_incremental
::dpi_remove_new_chains $::dpi_grt_cells grt_post
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
global_route -start_incremental
repair_timing -setup -skip_last_gasp -sequence "sizeup,swap,clone,split" -max_passes 2
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
