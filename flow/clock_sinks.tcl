# Clock sink table

# Inputs, which DPI_DB, DPI_CORNER, DPI_SPEF and DPI_SINKS override
set database [expr {[info exists ::env(DPI_DB)] ? $::env(DPI_DB) : "build/flow/results/ihp-sg13g2/dpi/base/4_cts.odb"}]
set corner [expr {[info exists ::env(DPI_CORNER)] ? $::env(DPI_CORNER) : "slow"}]
set spef [expr {[info exists ::env(DPI_SPEF)] ? $::env(DPI_SPEF) : ""}]
set table [expr {[info exists ::env(DPI_SINKS)] ? $::env(DPI_SINKS) : "build/flow/clock_sinks_$corner.csv"}]

source flow/sram_clocks.tcl

# Load one corner
set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $libraries $corner] || ![file exists $database]} {
  puts "sinks: FAIL no corner '$corner' or no database $database"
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
} else {
  source flow/clock_wires.tcl
  estimate_parasitics -placement
}
puts "sinks: $database, $corner corner, [expr {$spef eq "" ? "placement parasitics" : $spef}]"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the registers on port paths, through any logic
proc port_registers {ports forward} {
  set found {}
  set seen {}
  set nets {}
  foreach port $ports {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend nets [$bterm getNet] }
  }
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set cell [$iterm getInst]
        if {[dict exists $seen [$cell getName]]} continue
        dict set seen [$cell getName] 1
        if {[[$cell getMaster] isSequential]} {
          dict set found [$cell getName] 1
          continue
        }
        foreach other [$cell getITerms] {
          if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [dict keys $found]
}

set port_flops {}
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![regexp {^(in_|vd_|ev_|cfg_)} $port]} continue
  if {[$bterm getIoType] eq "INPUT"} { lappend inputs $port } else { lappend outputs $port }
}
foreach name [concat [port_registers $inputs 1] [port_registers $outputs 0]] { dict set port_flops $name 1 }
puts "sinks: [dict size $port_flops] registers on port paths"

# Clock input of a clock cell: CLK on a clock gate, else its one input
proc clock_input {inst} {
  set found ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getName] eq "CLK"} { return $iterm }
    if {[[$iterm getNet] getSigType] eq "CLOCK" || $found eq ""} { set found $iterm }
  }
  return $found
}

proc arrival {pin_name} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise 1]
  if {![dict size $times]} { return "" }
  return [lindex [dict values [lindex [dict values $times] 0]] 0]
}

# Walk from a net up to the port: the clock cells on the way, nearest first
set parents {}
proc drivers {net} {
  global parents
  set chain {}
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    lappend chain $inst
    set input [clock_input $inst]
    if {$input eq ""} break
    set net [$input getNet]
  }
  return $chain
}

proc center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Measure every sink
set root_box [[$block findBTerm clk_core] getBBox]
set root_x [$root_box xMin]
set root_y [$root_box yMin]
set gate_arrival {}
set port_times {}
set slowest {}
set file [open $table w]
puts $file "pin,clock,kind,unit,gate,x_um,y_um,root_um,latency_ns,gate_in_ns,leaf,leaf_um,leaf_in_ns,depth,port,slew_ns"
set count 0
dict for {clock pins} [::clock_arrival::latencies {}] {
  dict for {pin corners} $pins {
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set kind [expr {[[$inst getMaster] getType] eq "BLOCK" ? "sram" : "register"}]
    set unit [lindex [split [$inst getName] .] 0]
    if {$unit eq [$inst getName]} { set unit top }
    lassign [center $iterm] x y
    set latency [expr {[lindex [dict values $corners] 0] * 1e9}]

    # Name the clock gate above the sink, if any, and the leaf driver
    set chain [drivers [$iterm getNet]]
    set gate "-"
    set gate_in ""
    foreach cell $chain {
      if {[string match *slgcp* [[$cell getMaster] getName]]} {
        set gate [$cell getName]
        if {![dict exists $gate_arrival $gate]} {
          dict set gate_arrival $gate [arrival $gate/CLK]
        }
        set gate_in [dict get $gate_arrival $gate]
        break
      }
    }
    set leaf [lindex $chain 0]
    set leaf_in ""
    set leaf_um 0
    if {$leaf ne ""} {
      set input [clock_input $leaf]
      if {$input ne ""} {
        set leaf_in [arrival [$leaf getName]/[[$input getMTerm] getName]]
      }
      set box [$leaf getBBox]
      set leaf_um [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / double($dbu)}]
    }
    set root_um [expr {(abs($x - $root_x) + abs($y - $root_y)) / double($dbu)}]
    set slew [get_property $pin slew_max]
    if {![dict exists $slowest $clock] || $slew > [lindex [dict get $slowest $clock] 0]} { dict set slowest $clock [list $slew $name] }
    puts $file [join [list $name $clock $kind $unit $gate \
      [format %.1f [expr {$x / double($dbu)}]] [format %.1f [expr {$y / double($dbu)}]] [format %.1f $root_um] \
      [format %.4f $latency] \
      [expr {$gate_in eq "" ? "" : [format %.4f [expr {$gate_in * 1e9}]]}] \
      [expr {$leaf eq "" ? "-" : [$leaf getName]}] [format %.1f $leaf_um] \
      [expr {$leaf_in eq "" ? "" : [format %.4f [expr {$leaf_in * 1e9}]]}] \
      [llength $chain] [dict exists $port_flops [$inst getName]] [format %.4f $slew]] ,]
    if {[dict exists $port_flops [$inst getName]]} { dict lappend port_times $clock [list $latency $name] }
    incr count
  }
}
close $file
puts "sinks: $count sinks written to $table"

dict for {clock worst} $slowest {
  puts [format "sinks: %s slowest clock pin slew %.3f ns (%s)" $clock {*}$worst]
}

# Spread of each clock's port registers about their mean
dict for {clock entries} $port_times {
  set times [lmap entry $entries {lindex $entry 0}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set worst [lindex [lsort -real -decreasing -index 0 [lmap entry $entries {list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 1]}]] 0]
  puts [format "sinks: %s port registers %d, mean %.3f ns, %.3f to %.3f ns, farthest %.3f ns from the mean (%s)" \
    $clock [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] {*}$worst]
}
