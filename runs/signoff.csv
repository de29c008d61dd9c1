name,figure,value
dpi,bench_decoder_gap_cycles,2
dpi,bench_decoder_stall_cycles,0
dpi,bench_verdict_latency_cycles,12
dpi,cell_area_um2,1.30201e+06
dpi,core_area_um2,4.53201e+06
dpi,die_area_um2,4.62663e+06
dpi,excepted_endpoints,13212
dpi,exceptions,13
dpi,hold_slack_ns,0.016378
dpi,max_delays_ns,8
dpi,period_ns,8
dpi,power_mw,63.1415
dpi,setup_slack_ns,-0.926913
dpi,synth_cells,99817
dpi,timed_endpoints,75142
dpi,wire_length_um,5.38877e+06
dpi_eco,bench_decoder_gap_cycles,2
dpi_eco,bench_decoder_stall_cycles,0
dpi_eco,bench_verdict_latency_cycles,12
dpi_eco,cell_area_um2,1.3021e+06
dpi_eco,core_area_um2,4.53201e+06
dpi_eco,die_area_um2,4.62663e+06
dpi_eco,eco_changed_pct,0.0926963
dpi_eco,excepted_endpoints,13212
dpi_eco,exceptions,13
dpi_eco,hold_slack_ns,0.01647
dpi_eco,max_delays_ns,8
dpi_eco,period_ns,8
dpi_eco,power_mw,63.1439
dpi_eco,setup_slack_ns,-0.927111
dpi_eco,synth_cells,99817
dpi_eco,timed_endpoints,75142
dpi_eco,wire_length_um,5.40538e+06
