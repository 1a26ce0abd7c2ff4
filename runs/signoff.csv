name,figure,value
dmt_lane,bench_busy_cycles,1558
dmt_lane,bench_loop_cycles,11
dmt_lane,bench_symbol_cycles,1600
dmt_lane,cell_area_um2,16819.7
dmt_lane,core_area_um2,34366.8
dmt_lane,die_area_um2,34740.1
dmt_lane,excepted_endpoints,0
dmt_lane,exceptions,2
dmt_lane,hold_slack_ns,0.005111
dmt_lane,period_ns,1
dmt_lane,power_mw,111.671
dmt_lane,setup_slack_ns,0.003336
dmt_lane,synth_cells,112855
dmt_lane,timed_endpoints,62266
dmt_lane,wire_length_um,671580
dmt_top,bench_busy_cycles,1564
dmt_top,bench_symbol_cycles,1600
dmt_top,cell_area_um2,4337.35
dmt_top,core_area_um2,327557
dmt_top,die_area_um2,328865
dmt_top,excepted_endpoints,446
dmt_top,exceptions,16
dmt_top,hold_slack_ns,0.009117
dmt_top,max_delays_ns,5
dmt_top,period_ns,1
dmt_top,power_mw,899.658
dmt_top,setup_slack_ns,0.01775
dmt_top,synth_cells,20358
dmt_top,timed_endpoints,16450
dmt_top,wire_length_um,558461
