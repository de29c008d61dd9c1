name,figure,value
dpi,bench_decoder_gap_cycles,2
dpi,bench_decoder_stall_cycles,0
dpi,bench_verdict_latency_cycles,12
dpi,cell_area_um2,1.33604e+06
dpi,core_area_um2,4.53201e+06
dpi,die_area_um2,4.62663e+06
dpi,excepted_endpoints,13382
dpi,exceptions,14
dpi,hold_slack_ns,0.092962
dpi,max_delays_ns,8
dpi,period_ns,8
dpi,power_mw,62.079
dpi,setup_slack_ns,-0.721308
dpi,synth_cells,99398
dpi,timed_endpoints,64818
dpi,wire_length_um,5.36943e+06
dpi_eco,bench_decoder_gap_cycles,2
dpi_eco,bench_decoder_stall_cycles,0
dpi_eco,bench_verdict_latency_cycles,12
dpi_eco,cell_area_um2,1.3366e+06
dpi_eco,core_area_um2,4.53201e+06
dpi_eco,die_area_um2,4.62663e+06
dpi_eco,eco_changed_pct,0.12617
dpi_eco,excepted_endpoints,13382
dpi_eco,exceptions,14
dpi_eco,hold_slack_ns,0.092891
dpi_eco,max_delays_ns,8
dpi_eco,period_ns,8
dpi_eco,power_mw,62.0812
dpi_eco,setup_slack_ns,-0.72135
dpi_eco,synth_cells,99398
dpi_eco,timed_endpoints,64818
dpi_eco,wire_length_um,5.38465e+06
