# Clock tree check

# Inputs, which DPI_DB, DPI_CORNER and DPI_SPEF override
set database [expr {[info exists ::env(DPI_DB)] ? $::env(DPI_DB) : "build/flow/results/ihp-sg13g2/dpi/base/6_final.odb"}]
set corner [expr {[info exists ::env(DPI_CORNER)] ? $::env(DPI_CORNER) : "slow"}]
set spef [expr {[info exists ::env(DPI_SPEF)] ? $::env(DPI_SPEF) : ""}]

# Targets of the plan's clock tree
set insertion_target 2.7
set insertion_tolerance 0.15
set skew_limit 0.6
set sram_lead 0.2

set passed 0
set failed 0
proc result {ok item detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "check: PASS $item: $detail"
  } else {
    incr failed
    puts "check: FAIL $item: $detail"
  }
}

source flow/sram_clocks.tcl

# Load one corner
set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $libraries $corner]} {
  puts "check: FAIL corner: no corner '$corner' (slow, typ, fast)"
  exit 1
}
if {![file exists $database]} {
  puts "check: FAIL database: $database does not exist"
  exit 1
}
lassign [dict get $libraries $corner] cell_lib sram_suffix
read_db $database
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cell_lib.lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "BLOCK"} {
      read_liberty $sram_dir/[$master getName]_$sram_suffix.lib
    }
  }
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/dpi.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {$spef ne ""} {
  read_spef $spef
  set wires "parasitics from $spef"
} else {
  source flow/clock_wires.tcl
  estimate_parasitics -placement
  set wires "parasitics estimated from placement, clock wires on Metal4"
}
puts "check: $database, $corner corner, $wires"

# Measure every sink
# A sink's latency is midway between its early and late arrival, with the
# SRAMs' clock pins included.
set latencies [::clock_arrival::latencies {}]
foreach clock {clk_core clk_cfg} {
  if {![dict exists $latencies $clock]} {
    result 0 "$clock sinks" "no sink has a propagated arrival"
    continue
  }
  set values {}
  set earliest ""
  set latest ""
  dict for {pin corners} [dict get $latencies $clock] {
    set value [lindex [dict values $corners] 0]
    if {$earliest eq "" || $value < $low} { set low $value; set earliest $pin }
    if {$latest eq "" || $value > $high} { set high $value; set latest $pin }
    lappend values $value
  }
  set count [llength $values]
  set skew [expr {($high - $low) * 1e9}]
  result [expr {$skew <= $skew_limit}] "$clock skew" \
    "[format %.3f $skew] ns over $count sinks, SRAMs included (limit $skew_limit)"
  puts "check: $clock earliest sink [get_full_name $earliest] at [format %.3f [expr {$low * 1e9}]] ns, latest [get_full_name $latest] at [format %.3f [expr {$high * 1e9}]] ns"

  # Judge the mean on the registers alone, as the port budgets count it,
  # and only at the slow corner, where the plan sets it.
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
  set sum 0.0
  foreach corners [dict values $registers] { set sum [expr {$sum + [lindex [dict values $corners] 0]}] }
  set mean [expr {$sum / [dict size $registers] * 1e9}]
  if {$corner eq "slow"} {
    result [expr {abs($mean - $insertion_target) <= $insertion_tolerance}] "$clock insertion" \
      "mean [format %.3f $mean] ns over [dict size $registers] registers (target $insertion_target +/- $insertion_tolerance)"
  } else {
    puts "check: $clock mean insertion [format %.3f $mean] ns over [dict size $registers] registers"
  }
}

# SRAM clock lead
# Each SRAM's clock pin must arrive at least sram_lead ahead of every flop
# that its read data reaches first.
set core_sinks [dict get $latencies clk_core]
set sram_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  incr sram_count
  set name [$inst getName]
  set clock_pins [concat [get_pins -quiet $name/A_CLK] [get_pins -quiet $name/B_CLK]]
  set lead_min ""
  set worst ""
  foreach clock_pin $clock_pins {
    if {![dict exists $core_sinks $clock_pin]} {
      result 0 "$name lead" "[get_full_name $clock_pin] has no clk_core arrival"
      continue
    }
    set sram_time [lindex [dict values [dict get $core_sinks $clock_pin]] 0]
    set port [string index [get_property $clock_pin lib_pin_name] 0]
    set connected 0
    foreach iterm [$inst getITerms] {
      if {[string match ${port}_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} { incr connected }
    }
    if {!$connected} {
      puts "check: $name/${port}_CLK clocks a port whose read data is unused"
      continue
    }
    set flops [::dpi_read_flops $inst $port]
    if {![llength $flops]} {
      result 0 "$name lead" "no flop reads ${port}_DOUT"
      continue
    }
    foreach flop $flops {
      foreach candidate [get_pins -quiet -of_objects [get_cells [$flop getName]]] {
        if {![dict exists $core_sinks $candidate]} continue
        set lead [expr {([lindex [dict values [dict get $core_sinks $candidate]] 0] - $sram_time) * 1e9}]
        if {$lead_min eq "" || $lead < $lead_min} {
          set lead_min $lead
          set worst [get_full_name $candidate]
        }
      }
    }
  }
  if {$lead_min eq ""} {
    result 0 "$name lead" "no read-data flop found"
  } else {
    # Judge the lead at the slow corner, where the read path binds
    set text "clock [format %.3f $lead_min] ns ahead of $worst"
    if {$corner eq "slow"} {
      result [expr {$lead_min >= $sram_lead}] "$name lead" "$text (at least $sram_lead)"
    } else {
      puts "check: $name lead $text"
    }
  }
}
if {$sram_count != 9} {
  result 0 "SRAMs" "$sram_count SRAMs in the database, 9 expected"
}

puts "check: $passed passed, $failed failed"
if {$failed > 0 || $passed == 0} {
  puts "check: clock FAIL"
  exit 1
}
puts "check: clock PASS"
