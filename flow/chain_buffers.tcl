# Buffers that lengthen a chain
#
# A buffer lengthens a chain when it follows another buffer on a net with
# one driver and one load, and drives one load itself, so that it splits no
# fanout. Setup repair after placement and after the clock tree strings
# dozens of them. Cells named in the list given, such as the clock trees'
# own chains and every cell of an earlier stage, stay, and so do cells set
# dont_touch, such as the port buffers.

proc ::dpi_inst_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

proc ::dpi_new_chain_buffers {before} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    if {[$inst isDoNotTouch]} continue
    set net_in [[$inst findITerm A] getNet]
    set net_out [[$inst findITerm X] getNet]
    if {$net_in eq "NULL" || $net_out eq "NULL"} continue
    if {[$net_in getSigType] ne "SIGNAL" || [$net_out getSigType] ne "SIGNAL"} continue
    if {[llength [$net_in getITerms]] != 2 || [llength [$net_out getITerms]] != 2} continue
    if {[llength [$net_in getBTerms]] || [llength [$net_out getBTerms]]} continue
    set driver ""
    foreach iterm [$net_in getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [$driver isDoNotTouch]} continue
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
    lappend found [$inst getName]
  }
  return $found
}

proc ::dpi_remove_new_chains {before stage} {
  set chain [::dpi_new_chain_buffers $before]
  puts "$stage: [llength $chain] buffers removed from chains"
  # remove_buffers with no argument would remove every buffer
  if {[llength $chain] > 0} {
    remove_buffers {*}$chain
  }
}
