# Timing repair after placement

# Size and buffer the long paths, without removing buffers, because the
# scan nets run through some of them. Five passes take a few minutes; the
# rest of the slack must come from the RTL.
estimate_parasitics -placement
report_worst_slack -max
repair_timing -setup -skip_last_gasp -skip_buffer_removal -max_passes 5
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_worst_slack -max
report_tns
