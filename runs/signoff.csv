name,figure,value
dpi,bench_decoder_gap_cycles,2
dpi,bench_decoder_stall_cycles,0
dpi,bench_verdict_latency_cycles,12
dpi,cell_area_um2,1.23726e+06
dpi,core_area_um2,4.53201e+06
dpi,die_area_um2,4.62663e+06
dpi,excepted_endpoints,13286
dpi,exceptions,14
dpi,hold_slack_ns,-0.051096
dpi,max_delays_ns,8
dpi,period_ns,8
dpi,power_mw,61.7688
dpi,setup_slack_ns,-8.05075
dpi,synth_cells,112374
dpi,timed_endpoints,64516
dpi,wire_length_um,5.38926e+06
