# dpi timing constraints

# Read a setting from Tcl, then the environment, so that the flow and each
# sign-off configuration can set it.
proc dpi_setting {name default} {
  if {[info exists ::$name]} { return [set ::$name] }
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}

# Mode
# The flow runs without a mode. It times the functional clocks with
# test_mode and scan_en left free, so that shift paths get hold repair too.
set mode [dpi_setting DPI_MODE [dpi_setting SIGNOFF_MODE flow]]
if {$mode ni {flow func shift capture}} {
  error "dpi.sdc: unknown mode '$mode'"
}
set test [expr {$mode in {shift capture}}]
set tree_built [dpi_setting clock_tree_built 0]

# Clocks
# Both clocks run at the tester's period in shift and capture.
set core_period [expr {$test ? 40.0 : 8.0}]
set cfg_period [expr {$test ? 40.0 : 20.0}]

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]

if {$test} {
  set_clock_uncertainty -setup 1.2 [get_clocks {clk_core clk_cfg}]
} else {
  set_clock_uncertainty -setup 0.24 [get_clocks clk_core]
  set_clock_uncertainty -setup 0.6 [get_clocks clk_cfg]
}
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_cfg}]

if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Mode pins
switch $mode {
  func {
    # Functional mode holds the scan logic off.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # Shift mode bypasses the reset synchronizers and selects the scan inputs.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
  }
  capture {
    # Capture mode bypasses the reset synchronizers. scan_en is left free,
    # because it falls after the last shift edge and rises after the capture
    # edge, so its paths from the port are timed here at the tester's period,
    # beside the functional and the scan inputs.
    set_case_analysis 1 [get_ports test_mode]
  }
}

# Drivers and loads
# The block's timing views are written without input drivers, because the
# chip's timing adds its own and would count them twice.
if {![dpi_setting DPI_VIEW 0]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Hold every net to the kit's fanout limit of 8, so that repair keeps to it.
set_max_fanout 8 [current_design]

# Hold data slew to 0.75 ns. With only the Liberty limit of 2.5 ns, repair
# left the core reset tree as chains of small buffers with 1.9 ns slews,
# which missed recovery by 1.9 ns.
set_max_transition 0.75 [current_design]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival clk_cfg]

# Intake
set intake_budget [dpi_setting INTAKE_BUDGET_NS 3.2]
set intake_inputs [get_ports {in_tvalid in_tdata[*] in_tkeep[*] in_tlast in_tuser[*]}]
set_input_delay {*}$core_outside -max $intake_budget $intake_inputs
set_input_delay {*}$core_outside -min 0.0 $intake_inputs
set_output_delay {*}$core_outside -max $intake_budget [get_ports in_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports in_tready]

# Verdicts
set verdict_budget [dpi_setting VERDICT_BUDGET_NS 3.6]
set verdict_outputs [get_ports {vd_valid vd_data[*]}]
set_input_delay {*}$core_outside -max $verdict_budget [get_ports vd_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports vd_ready]
set_output_delay {*}$core_outside -max $verdict_budget $verdict_outputs
set_output_delay {*}$core_outside -min 0.0 $verdict_outputs

# Events
set event_budget [dpi_setting EVENT_BUDGET_NS 4.0]
set event_outputs [get_ports {ev_valid ev_data[*]}]
set_input_delay {*}$core_outside -max $event_budget [get_ports ev_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports ev_ready]
set_output_delay {*}$core_outside -max $event_budget $event_outputs
set_output_delay {*}$core_outside -min 0.0 $event_outputs

# Register port
set register_budget [dpi_setting REGISTER_BUDGET_NS 9.0]
set register_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg_outside -max $register_budget $register_inputs
set_input_delay {*}$cfg_outside -min 0.0 $register_inputs
set_output_delay {*}$cfg_outside -max $register_budget $register_outputs
set_output_delay {*}$cfg_outside -min 0.0 $register_outputs

# Test ports
# Scan ports get a quarter of their chain's clock period, which is 10 ns in
# the test modes. Chain 8 holds the clk_cfg registers.
set scan_share 0.25
set core_scan_budget [expr {$scan_share * $core_period}]
set cfg_scan_budget [expr {$scan_share * $cfg_period}]
set core_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$cfg_outside -max $cfg_scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$cfg_outside -max $cfg_scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports {scan_out[8]}]

# Static test inputs
# In the flow's own mode scan_en and test_mode are left free, so that shift
# paths get hold repair. Their setup is not timed there, because the flow
# times the 8 ns functional period and both change only at the tester's
# 40 ns period: test_mode is held in every sign-off mode, and capture mode
# times scan_en from its port. At 8 ns the clock gates' test enables missed
# by 2 ns against the gates' early clock pins, and setup repair after the
# clock tree stalled on them.
if {$mode eq "flow"} {
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# Resets
set reset_bound 8.0
# rst_core_n is asynchronous to both clocks: bound its path into the reset synchronizer and, in test modes, into every register.
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports rst_core_n]
# rst_core_n has no hold relation to any clock, because the synchronizer releases it.
set_false_path -hold -from [get_ports rst_core_n]
# rst_cfg_n is asynchronous to both clocks: bound its path into the reset synchronizer and, in test modes, into every register.
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports rst_cfg_n]
# rst_cfg_n has no hold relation to any clock, because the synchronizer releases it.
set_false_path -hold -from [get_ports rst_cfg_n]

# Crossings
# The bounds apply where the clocks are asynchronous. In shift and capture
# both run at 40 ns from the tester with one waveform, and every crossing
# path is timed for setup and hold like any other.
if {!$test} {
  set crossing_bound 8.0
  # clk_core and clk_cfg are asynchronous: bound each crossing to one clk_core period so that synchronized data stays coherent.
  set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_core] -to [get_clocks clk_cfg]
  # clk_cfg and clk_core are asynchronous: bound each crossing to one clk_core period so that synchronized data stays coherent.
  set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_cfg] -to [get_clocks clk_core]
}

# The flow keeps hold on the crossings, so that its repair meets the hold
# that capture mode checks there. Its 8 ns and 20 ns clocks share the edge
# at 0, so the hold check is the one of capture.
if {$mode eq "func"} {
  # clk_core to clk_cfg has no hold relation in operation, because the clocks are asynchronous and the held buses are loaded only on a synchronized level.
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
  # clk_cfg to clk_core has no hold relation in operation, because the clocks are asynchronous and the held buses are loaded only on a synchronized level.
  set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
}
