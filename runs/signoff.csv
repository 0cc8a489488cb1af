name,figure,value
loach_tmu,bench_hit_latency_cycles,17
loach_tmu,bench_hit_pixels_per_cycle,2
loach_tmu,bench_throttled_pixels_per_cycle,1.75
loach_tmu,cell_area_um2,217962
loach_tmu,core_area_um2,3.96661e+06
loach_tmu,die_area_um2,4.05524e+06
loach_tmu,excepted_endpoints,1224
loach_tmu,exceptions,8
loach_tmu,hold_slack_ns,0.054485
loach_tmu,max_delays_ns,37.299
loach_tmu,period_ns,7.299
loach_tmu,power_mw,56.8073
loach_tmu,setup_slack_ns,0.572224
loach_tmu,synth_cells,6391
loach_tmu,timed_endpoints,13197
loach_tmu,wire_length_um,1.47261e+06
tmu_pipe,bench_hit_latency_cycles,17
tmu_pipe,bench_hit_pixels_per_cycle,2
tmu_pipe,bench_throttled_pixels_per_cycle,1.75
tmu_pipe,cell_area_um2,235808
tmu_pipe,core_area_um2,458092
tmu_pipe,die_area_um2,678557
tmu_pipe,excepted_endpoints,578
tmu_pipe,exceptions,8
tmu_pipe,hold_slack_ns,0.070304
tmu_pipe,max_delays_ns,14.1897
tmu_pipe,period_ns,7.299
tmu_pipe,power_mw,12.2867
tmu_pipe,setup_slack_ns,0.371854
tmu_pipe,synth_cells,11510
tmu_pipe,timed_endpoints,8019
tmu_pipe,wire_length_um,619970
