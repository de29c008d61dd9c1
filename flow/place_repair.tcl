# Timing repair after placement

# Size and buffer the long paths. The smallest buffer is left out: setup
# repair otherwise builds chains of it, 25 to 60 in series and a few
# micrometres apart, which cost up to 7 ns on the worst placed paths in
# trials on the placement of run r16. Without it, setup repair still
# strings sg13g2_buf_2 in series: 55 of them, within 30 um of each other,
# made 6 ns of the worst placed path of run r24. So after each buffering
# round every buffer that only drives another buffer's chain is removed.
# A last round that removed, sized, swapped, cloned and split without
# buffering traded the worst path for the total in runs r36, r37 and r38:
# -0.567 to -0.632 ns in r36, -0.684 to -0.720 ns in r37 and -0.805 to
# -1.266 ns in r38, so it is left out.
# Repair may also remove buffers on the long paths. In run r28 it removed
# 203 of the buffers that it found, 169 of them from the design repair
# inside timing-driven global placement, and placed WNS went from -0.81 to
# -0.39 ns. The port buffers are held, so that the ports keep them.

source [file join [file dirname [info script]] chain_buffers.tcl]

proc dpi_place_legal {} {
  detailed_placement
  optimize_mirroring
  estimate_parasitics -placement
  report_worst_slack -max
}

# The port buffers stay as they are: repair may remove other buffers.
proc dpi_port_buffers {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        lappend found $inst
      }
    }
  }
  return $found
}
# Read the wire figures by corner again, since this stage sources the
# platform's nominal ones after loading the design.
source [file join [file dirname [info script]] parasitics.tcl]

set port_buffers [dpi_port_buffers]
puts "place_repair: [llength $port_buffers] port buffers held"
foreach inst $port_buffers { $inst setDoNotTouch 1 }

set_dont_use sg13g2_buf_1
estimate_parasitics -placement
report_worst_slack -max
# Ten passes an endpoint: with the corner capacitance, 850 endpoints miss
# after the first round, and at 40 passes the second round had not ended
# after 55 minutes.
foreach round {1 2} {
  repair_timing -setup -skip_last_gasp -max_passes 10
  ::dpi_remove_new_chains [dict create] place_repair
  dpi_place_legal
}
foreach inst $port_buffers { $inst setDoNotTouch 0 }
report_tns

# Shared tie cells, last in this session (see tie_share.tcl)
source [file join [file dirname [info script]] tie_share.tcl]
