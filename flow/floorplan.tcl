# dpi macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# Find each SRAM by its wrapper's instance name.
proc find_sram {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" && [regexp "^${name}\[./\]u_macro\$" [$inst getName]]} {
      return $inst
    }
  }
  error "floorplan: no SRAM under $name"
}

proc sram_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Round a core coordinate up (ceil) or down (floor) to a whole step.
proc snap {value step direction} {
  set steps [expr {$value / $step}]
  set steps [expr {$direction eq "floor" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
  return [expr {$step * $steps}]
}

# Place an SRAM at core coordinates on the site and row grid, and fix it.
proc place_sram {name x y orient {x_snap ceil} {y_snap ceil}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [expr {double([$site getWidth]) / $dbu}]
  set row_height [expr {double([$site getHeight]) / $dbu}]
  set inst [find_sram $name]
  set x [expr {[$core xMin] / double($dbu) + [snap $x $site_width $x_snap]}]
  set y [expr {[$core yMin] / double($dbu) + [snap $y $row_height $y_snap]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-12s %-3s at (%8.2f, %8.2f)" $name $orient $x $y]
  return $inst
}

proc top_of {inst} {
  set block [ord::get_db_block]
  return [expr {double([[$inst getBBox] yMax] - [[$block getCoreArea] yMin]) / [$block getDbUnitsPerMicron]}]
}

# Channels
# The context pair sits on the west edge. Neighbouring SRAMs stand the kit's
# n-well spacing to a well of another net apart (NW.b1, 1.8 um), as their
# wells reach their outlines; no row survives in so narrow a gap, as the
# rows script cuts every row inside an SRAM's halo.
set context_channel 140.0
set policy_channel 120.0
set verdict_strip 150.0
set west_strip 0.0
set carry_start 180.0
set sram_gap 1.8
set carry_gap $sram_gap

lassign [sram_size [find_sram u_ctx_seq]] context_width context_height
lassign [sram_size [find_sram u_carry0]] carry_width carry_height
lassign [sram_size [find_sram u_req]] table_width table_height

# Place the carry rows against the north and south edges, pins inward.
set carry_step [expr {$carry_width + $carry_gap}]
set north_y [expr {$core_height - $carry_height}]
place_sram u_carry0 $carry_start $north_y R0 ceil floor
place_sram u_carry1 [expr {$carry_start + $carry_step}] $north_y R0 ceil floor
place_sram u_carry2 $carry_start 0.0 MX
place_sram u_carry3 [expr {$carry_start + $carry_step}] 0.0 MX

# Stack the context pair in the west centre, pins facing across its channel.
set context_stack [expr {2 * $context_height + $context_channel}]
set context_y [expr {($core_height - $context_stack) / 2}]
set parse [place_sram u_ctx_parse $west_strip $context_y MX]
place_sram u_ctx_seq $west_strip [expr {[top_of $parse] + $context_channel}] R0

# Stack the east column: u_req under u_rule1 with the SRAM gap, then the policy
# channel and u_rule0. The column is centred on the core, clear of the
# verdict strip on the east edge.
set column_x [expr {$core_width - $verdict_strip - $table_width}]
set column_stack [expr {3 * $table_height + $policy_channel}]
set column_y [expr {($core_height - $column_stack) / 2}]
set req [place_sram u_req $column_x $column_y R0 floor]
set rule1 [place_sram u_rule1 $column_x [expr {[top_of $req] + $sram_gap}] MX floor ceil]
place_sram u_rule0 $column_x [expr {[top_of $rule1] + $policy_channel}] R0 floor

# Keep global placement out of the pockets north and south of the context
# pair. Cells there that talk to the channel route round the SRAMs' east
# ends, since no vertical layer crosses an SRAM, and overflowed at global
# route.
set pocket_east [expr {[[[find_sram u_ctx_seq] getBBox] xMax] + round(20.0 * $dbu)}]
foreach {bottom top} [list \
    [[[find_sram u_carry2] getBBox] yMax] [[[find_sram u_ctx_parse] getBBox] yMin] \
    [[[find_sram u_ctx_seq] getBBox] yMax] [[[find_sram u_carry0] getBBox] yMin]] {
  set pocket [odb::dbBlockage_create $block [$core xMin] $bottom $pocket_east $top]
  $pocket setSoft
  puts [format "floorplan: soft blockage from (%.1f, %.1f) to (%.1f, %.1f)" \
    [expr {[$core xMin] / double($dbu)}] [expr {$bottom / double($dbu)}] \
    [expr {$pocket_east / double($dbu)}] [expr {$top / double($dbu)}]]
}

# Keep global placement out of the first 40 um of the policy channel, at
# its west mouth, where the timing-driven placements overflowed global
# route by a track or two (runs r18 to r23). Detailed placement and repair
# can still use it.
set rule1_box [[find_sram u_rule1] getBBox]
set rule0_box [[find_sram u_rule0] getBBox]
set mouth_east [expr {[$rule1_box xMin] + round(40.0 * $dbu)}]
set mouth [odb::dbBlockage_create $block [$rule1_box xMin] [$rule1_box yMax] $mouth_east [$rule0_box yMin]]
$mouth setSoft
puts [format "floorplan: soft blockage from (%.1f, %.1f) to (%.1f, %.1f)" \
  [expr {[$rule1_box xMin] / double($dbu)}] [expr {[$rule1_box yMax] / double($dbu)}] \
  [expr {$mouth_east / double($dbu)}] [expr {[$rule0_box yMin] / double($dbu)}]]

# Keep standard cells out of a ring around each SRAM.
set halo [expr {round(10.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}

source [file join [file dirname [info script]] pins.tcl]
