name,figure,value
amc,bench_cu8_interval_cycles,7.67
amc,bench_dep_cu8_interval_cycles,42.44
amc,bench_index_to_mv_cycles,8
amc,bench_lane_idle_cycles,349
amc,bench_tile_fill_cycles,409.5
amc,cell_area_um2,15854.9
amc,core_area_um2,42666.7
amc,die_area_um2,44519.4
amc,excepted_endpoints,8076
amc,exceptions,14
amc,hold_slack_ns,0.002659
amc,max_delays_ns,0.909
amc,period_ns,0.909
amc,power_mw,44.6953
amc,setup_slack_ns,0.024581
amc,synth_cells,91297
amc,timed_endpoints,81800
amc,wire_length_um,824579
