name,figure,value
amc,bench_cu8_interval_cycles,6.82
amc,bench_cu8_interval_picture_start_cycles,7.9
amc,bench_dep_cu8_interval_cycles,30.32
amc,bench_dep_cu8_interval_worst_cycles,44
amc,bench_index_to_mv_cycles,8
amc,bench_lane_idle_cycles,321
amc,bench_tile_fill_cycles,421
amc,cell_area_um2,14923.2
amc,core_area_um2,42666.7
amc,die_area_um2,44519.4
amc,excepted_endpoints,8584
amc,exceptions,14
amc,hold_slack_ns,0.003072
amc,max_delays_ns,0.909
amc,period_ns,0.909
amc,power_mw,24.9323
amc,setup_slack_ns,0.020311
amc,synth_cells,78172
amc,timed_endpoints,85342
amc,wire_length_um,861703
