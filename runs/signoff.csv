name,figure,value
dpi,bench_decoder_gap_cycles,2
dpi,bench_decoder_stall_cycles,0
dpi,bench_verdict_latency_cycles,12
dpi,cell_area_um2,1.29001e+06
dpi,core_area_um2,4.53201e+06
dpi,die_area_um2,4.62663e+06
dpi,excepted_endpoints,13368
dpi,exceptions,14
dpi,hold_slack_ns,0.056502
dpi,max_delays_ns,8
dpi,period_ns,8
dpi,power_mw,59.8337
dpi,setup_slack_ns,-1.30164
dpi,synth_cells,98655
dpi,timed_endpoints,64741
dpi,wire_length_um,5.32815e+06
