name,figure,value
dpi,bench_decoder_gap_cycles,2
dpi,bench_decoder_stall_cycles,0
dpi,bench_verdict_latency_cycles,12
dpi,cell_area_um2,1.28902e+06
dpi,core_area_um2,4.53201e+06
dpi,die_area_um2,4.62663e+06
dpi,excepted_endpoints,13076
dpi,exceptions,13
dpi,hold_slack_ns,0.092082
dpi,max_delays_ns,8
dpi,period_ns,8
dpi,power_mw,62.2834
dpi,setup_slack_ns,-0.998336
dpi,synth_cells,99305
dpi,timed_endpoints,73993
dpi,wire_length_um,5.39589e+06
dpi_eco,bench_decoder_gap_cycles,2
dpi_eco,bench_decoder_stall_cycles,0
dpi_eco,bench_verdict_latency_cycles,12
dpi_eco,cell_area_um2,1.28921e+06
dpi_eco,core_area_um2,4.53201e+06
dpi_eco,die_area_um2,4.62663e+06
dpi_eco,eco_changed_pct,0.0952712
dpi_eco,excepted_endpoints,13076
dpi_eco,exceptions,13
dpi_eco,hold_slack_ns,0.092208
dpi_eco,max_delays_ns,8
dpi_eco,period_ns,8
dpi_eco,power_mw,62.287
dpi_eco,setup_slack_ns,-0.99834
dpi_eco,synth_cells,99305
dpi_eco,timed_endpoints,73993
dpi_eco,wire_length_um,5.409e+06
