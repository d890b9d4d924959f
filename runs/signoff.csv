name,figure,value
amc,bench_cu8_interval_cycles,6.49
amc,bench_cu8_interval_picture_start_cycles,7.68
amc,bench_dep_cu8_interval_cycles,17.59
amc,bench_dep_cu8_interval_worst_cycles,25
amc,bench_index_to_mv_cycles,8
amc,bench_lane_idle_cycles,312
amc,bench_tile_fill_cycles,453.5
amc,cell_area_um2,17404.5
amc,core_area_um2,42666.7
amc,die_area_um2,44519.4
amc,excepted_endpoints,8584
amc,exceptions,14
amc,hold_slack_ns,0.002737
amc,max_delays_ns,0.909
amc,period_ns,0.909
amc,power_mw,26.2692
amc,setup_slack_ns,0.026841
amc,synth_cells,91912
amc,timed_endpoints,93607
amc,wire_length_um,964087
