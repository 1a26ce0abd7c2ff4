name,figure,value
dmt_lane,bench_busy_cycles,1558
dmt_lane,bench_loop_cycles,11
dmt_lane,bench_symbol_cycles,1600
dmt_lane,cell_area_um2,17029.4
dmt_lane,core_area_um2,34366.8
dmt_lane,die_area_um2,34740.1
dmt_lane,excepted_endpoints,0
dmt_lane,exceptions,2
dmt_lane,hold_slack_ns,-0.028156
dmt_lane,period_ns,1
dmt_lane,power_mw,111.37
dmt_lane,setup_slack_ns,-0.017772
dmt_lane,synth_cells,112817
dmt_lane,timed_endpoints,62314
dmt_lane,wire_length_um,646464
