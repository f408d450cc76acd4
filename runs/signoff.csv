name,figure,value
ilion_rm,bench_idle_end_ns,26107.1
ilion_rm,bench_idle_start_ns,548.08
ilion_rm,bench_pair_interval_cycles,66
ilion_rm,cell_area_um2,7545.69
ilion_rm,core_area_um2,218485
ilion_rm,die_area_um2,220523
ilion_rm,excepted_endpoints,284
ilion_rm,exceptions,16
ilion_rm,hold_slack_ns,0.000308
ilion_rm,max_delays_ns,1.04
ilion_rm,period_ns,1.04
ilion_rm,power_mw,454.59
ilion_rm,setup_slack_ns,0.00494
ilion_rm,synth_cells,39001
ilion_rm,timed_endpoints,35292
ilion_rm,wire_length_um,781343
ilion_rm_eco,bench_idle_end_ns,26107.1
ilion_rm_eco,bench_idle_start_ns,548.08
ilion_rm_eco,bench_pair_interval_cycles,66
ilion_rm_eco,cell_area_um2,7545.69
ilion_rm_eco,core_area_um2,218485
ilion_rm_eco,die_area_um2,220523
ilion_rm_eco,excepted_endpoints,284
ilion_rm_eco,exceptions,16
ilion_rm_eco,hold_slack_ns,0.000308
ilion_rm_eco,max_delays_ns,1.04
ilion_rm_eco,period_ns,1.04
ilion_rm_eco,power_mw,454.781
ilion_rm_eco,setup_slack_ns,0.00494
ilion_rm_eco,synth_cells,39001
ilion_rm_eco,timed_endpoints,35292
ilion_rm_eco,wire_length_um,781343
sector_engine,bench_idle_end_ns,25846.2
sector_engine,bench_idle_start_ns,287.144
sector_engine,bench_pair_interval_cycles,38
sector_engine,bench_segment_latency_cycles,74
sector_engine,cell_area_um2,10134.9
sector_engine,core_area_um2,21505.3
sector_engine,die_area_um2,22161.1
sector_engine,excepted_endpoints,0
sector_engine,exceptions,2
sector_engine,hold_slack_ns,0.008229
sector_engine,period_ns,1.04
sector_engine,power_mw,55.6923
sector_engine,setup_slack_ns,0.026268
sector_engine,synth_cells,75733
sector_engine,timed_endpoints,39733
sector_engine,wire_length_um,480291
sector_engine_eco,bench_idle_end_ns,25846.2
sector_engine_eco,bench_idle_start_ns,287.144
sector_engine_eco,bench_pair_interval_cycles,38
sector_engine_eco,bench_segment_latency_cycles,74
sector_engine_eco,cell_area_um2,10145.5
sector_engine_eco,core_area_um2,21505.3
sector_engine_eco,die_area_um2,22161.1
sector_engine_eco,eco_cells_changed,123
sector_engine_eco,excepted_endpoints,0
sector_engine_eco,exceptions,2
sector_engine_eco,hold_slack_ns,0.008117
sector_engine_eco,period_ns,1.04
sector_engine_eco,power_mw,55.7162
sector_engine_eco,setup_slack_ns,0.007534
sector_engine_eco,synth_cells,75823
sector_engine_eco,timed_endpoints,39733
sector_engine_eco,wire_length_um,480905
