name,figure,value
brx_lane,bench_cycles,8025
brx_lane,bench_simulated_cycles,13390
brx_lane,bench_skew_write_to_c0_ps,1
brx_lane,bench_words_per_625_cycles,486
brx_lane,cell_area_um2,3568.89
brx_lane,core_area_um2,6331.22
brx_lane,die_area_um2,6679.62
brx_lane,excepted_endpoints,286
brx_lane,exceptions,15
brx_lane,hold_slack_ns,0.013976
brx_lane,max_delays_ns,0.7
brx_lane,period_ns,1
brx_lane,power_mw,5.46043
brx_lane,setup_slack_ns,0.007543
brx_lane,synth_cells,22032
brx_lane,timed_endpoints,12488
brx_lane,wire_length_um,103062
gloxinia_brx,bench_cycles,8025
gloxinia_brx,bench_latency_spread_cycles,0
gloxinia_brx,bench_marker_latency_cycles,788
gloxinia_brx,bench_simulated_cycles,13390
gloxinia_brx,bench_skew_write_to_c0_ps,1
gloxinia_brx,bench_words_per_625_cycles,486
gloxinia_brx,cell_area_um2,6665
gloxinia_brx,core_area_um2,75287.1
gloxinia_brx,die_area_um2,76479
gloxinia_brx,excepted_endpoints,92
gloxinia_brx,exceptions,14
gloxinia_brx,hold_slack_ns,0.008483
gloxinia_brx,max_delays_ns,0.7
gloxinia_brx,period_ns,1
gloxinia_brx,power_mw,98.4668
gloxinia_brx,setup_slack_ns,0.004919
gloxinia_brx,synth_cells,37644
gloxinia_brx,timed_endpoints,36904
gloxinia_brx,wire_length_um,518307
