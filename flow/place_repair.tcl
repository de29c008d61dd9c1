# Timing repair after placement

# Size and buffer the long paths, without removing buffers, because the
# scan nets run through some of them. The smallest buffer is left out:
# setup repair otherwise builds chains of it, 25 to 60 in series and a few
# micrometres apart, which cost up to 7 ns on the worst placed paths in
# trials on the placement of run r16. Two rounds of 40 passes, each legalized, take a few
# minutes; the rest of the slack must come from the RTL.
set_dont_use sg13g2_buf_1
estimate_parasitics -placement
report_worst_slack -max
foreach round {1 2} {
  repair_timing -setup -skip_last_gasp -skip_buffer_removal -max_passes 40
  detailed_placement
  optimize_mirroring
  estimate_parasitics -placement
  report_worst_slack -max
}
report_tns
