name,figure,value
loach_tmu,bench_fill_next_hit_cycles,2
loach_tmu,bench_fill_to_pixel_north_cycles,12
loach_tmu,bench_fill_to_pixel_south_cycles,13
loach_tmu,bench_held_fragments,64
loach_tmu,bench_hit_latency_cycles,17
loach_tmu,bench_hit_pixels_per_cycle,2
loach_tmu,bench_throttled_pixels_per_cycle,1.75
loach_tmu,cell_area_um2,220125
loach_tmu,core_area_um2,3.64209e+06
loach_tmu,die_area_um2,3.72704e+06
loach_tmu,excepted_endpoints,1224
loach_tmu,exceptions,8
loach_tmu,hold_slack_ns,0.061742
loach_tmu,max_delays_ns,37.299
loach_tmu,period_ns,7.299
loach_tmu,power_mw,50.6231
loach_tmu,setup_slack_ns,0.75485
loach_tmu,synth_cells,6405
loach_tmu,timed_endpoints,13197
loach_tmu,wire_length_um,1.41069e+06
loach_tmu_150,bench_fill_next_hit_cycles,2
loach_tmu_150,bench_fill_to_pixel_north_cycles,12
loach_tmu_150,bench_fill_to_pixel_south_cycles,13
loach_tmu_150,bench_held_fragments,64
loach_tmu_150,bench_hit_latency_cycles,17
loach_tmu_150,bench_hit_pixels_per_cycle,2
loach_tmu_150,bench_throttled_pixels_per_cycle,1.75
loach_tmu_150,cell_area_um2,219368
loach_tmu_150,core_area_um2,3.64209e+06
loach_tmu_150,die_area_um2,3.72704e+06
loach_tmu_150,excepted_endpoints,1224
loach_tmu_150,exceptions,8
loach_tmu_150,hold_slack_ns,0.079546
loach_tmu_150,max_delays_ns,36.666
loach_tmu_150,period_ns,6.666
loach_tmu_150,power_mw,54.3068
loach_tmu_150,setup_slack_ns,0.484996
loach_tmu_150,synth_cells,6396
loach_tmu_150,timed_endpoints,13197
loach_tmu_150,wire_length_um,1.41575e+06
loach_tmu_b0,bench_fill_next_hit_cycles,2
loach_tmu_b0,bench_fill_to_pixel_north_cycles,12
loach_tmu_b0,bench_fill_to_pixel_south_cycles,13
loach_tmu_b0,bench_held_fragments,64
loach_tmu_b0,bench_hit_latency_cycles,17
loach_tmu_b0,bench_hit_pixels_per_cycle,2
loach_tmu_b0,bench_throttled_pixels_per_cycle,1.75
loach_tmu_b0,cell_area_um2,243228
loach_tmu_b0,core_area_um2,3.64209e+06
loach_tmu_b0,die_area_um2,3.72704e+06
loach_tmu_b0,excepted_endpoints,1224
loach_tmu_b0,exceptions,8
loach_tmu_b0,hold_slack_ns,0.046562
loach_tmu_b0,max_delays_ns,37.299
loach_tmu_b0,period_ns,7.299
loach_tmu_b0,power_mw,53.6998
loach_tmu_b0,setup_slack_ns,0.926892
loach_tmu_b0,synth_cells,6382
loach_tmu_b0,timed_endpoints,13439
loach_tmu_b0,wire_length_um,1.47593e+06
loach_tmu_b1,bench_fill_next_hit_cycles,2
loach_tmu_b1,bench_fill_to_pixel_north_cycles,12
loach_tmu_b1,bench_fill_to_pixel_south_cycles,13
loach_tmu_b1,bench_held_fragments,64
loach_tmu_b1,bench_hit_latency_cycles,17
loach_tmu_b1,bench_hit_pixels_per_cycle,2
loach_tmu_b1,bench_throttled_pixels_per_cycle,1.75
loach_tmu_b1,cell_area_um2,243228
loach_tmu_b1,core_area_um2,3.64209e+06
loach_tmu_b1,die_area_um2,3.72704e+06
loach_tmu_b1,excepted_endpoints,1224
loach_tmu_b1,exceptions,8
loach_tmu_b1,hold_slack_ns,0.046562
loach_tmu_b1,max_delays_ns,37.299
loach_tmu_b1,period_ns,7.299
loach_tmu_b1,power_mw,53.7218
loach_tmu_b1,setup_slack_ns,0.926892
loach_tmu_b1,synth_cells,6382
loach_tmu_b1,timed_endpoints,13439
loach_tmu_b1,wire_length_um,1.47593e+06
loach_tmu_c,bench_fill_next_hit_cycles,2
loach_tmu_c,bench_fill_to_pixel_north_cycles,12
loach_tmu_c,bench_fill_to_pixel_south_cycles,13
loach_tmu_c,bench_held_fragments,64
loach_tmu_c,bench_hit_latency_cycles,17
loach_tmu_c,bench_hit_pixels_per_cycle,2
loach_tmu_c,bench_throttled_pixels_per_cycle,1.75
loach_tmu_c,cell_area_um2,242473
loach_tmu_c,core_area_um2,3.64209e+06
loach_tmu_c,die_area_um2,3.72704e+06
loach_tmu_c,excepted_endpoints,1224
loach_tmu_c,exceptions,8
loach_tmu_c,hold_slack_ns,0.0743
loach_tmu_c,max_delays_ns,37.299
loach_tmu_c,period_ns,7.299
loach_tmu_c,power_mw,41.2074
loach_tmu_c,setup_slack_ns,0.479953
loach_tmu_c,synth_cells,6385
loach_tmu_c,timed_endpoints,13439
loach_tmu_c,wire_length_um,1.46378e+06
loach_tmu_d,bench_fill_next_hit_cycles,2
loach_tmu_d,bench_fill_to_pixel_north_cycles,12
loach_tmu_d,bench_fill_to_pixel_south_cycles,13
loach_tmu_d,bench_held_fragments,64
loach_tmu_d,bench_hit_latency_cycles,17
loach_tmu_d,bench_hit_pixels_per_cycle,2
loach_tmu_d,bench_throttled_pixels_per_cycle,1.75
loach_tmu_d,cell_area_um2,245584
loach_tmu_d,core_area_um2,5.23461e+06
loach_tmu_d,die_area_um2,5.33634e+06
loach_tmu_d,excepted_endpoints,1224
loach_tmu_d,exceptions,8
loach_tmu_d,hold_slack_ns,0.038941
loach_tmu_d,max_delays_ns,37.299
loach_tmu_d,period_ns,7.299
loach_tmu_d,power_mw,46.7684
loach_tmu_d,setup_slack_ns,0.848707
loach_tmu_d,synth_cells,6375
loach_tmu_d,timed_endpoints,13345
loach_tmu_d,wire_length_um,1.74382e+06
loach_tmu_eco,bench_fill_next_hit_cycles,2
loach_tmu_eco,bench_fill_to_pixel_north_cycles,12
loach_tmu_eco,bench_fill_to_pixel_south_cycles,13
loach_tmu_eco,bench_held_fragments,64
loach_tmu_eco,bench_hit_latency_cycles,17
loach_tmu_eco,bench_hit_pixels_per_cycle,2
loach_tmu_eco,bench_throttled_pixels_per_cycle,1.75
loach_tmu_eco,cell_area_um2,220125
loach_tmu_eco,core_area_um2,3.64209e+06
loach_tmu_eco,die_area_um2,3.72704e+06
loach_tmu_eco,excepted_endpoints,1224
loach_tmu_eco,exceptions,8
loach_tmu_eco,hold_slack_ns,0.061742
loach_tmu_eco,max_delays_ns,37.299
loach_tmu_eco,period_ns,7.299
loach_tmu_eco,power_mw,50.8368
loach_tmu_eco,setup_slack_ns,0.75485
loach_tmu_eco,synth_cells,6405
loach_tmu_eco,timed_endpoints,13197
loach_tmu_eco,wire_length_um,1.41069e+06
tmu_pipe,bench_fill_next_hit_cycles,2
tmu_pipe,bench_fill_to_pixel_north_cycles,12
tmu_pipe,bench_fill_to_pixel_south_cycles,13
tmu_pipe,bench_held_fragments,64
tmu_pipe,bench_hit_latency_cycles,17
tmu_pipe,bench_hit_pixels_per_cycle,2
tmu_pipe,bench_throttled_pixels_per_cycle,1.75
tmu_pipe,cell_area_um2,236888
tmu_pipe,core_area_um2,608715
tmu_pipe,die_area_um2,622116
tmu_pipe,excepted_endpoints,578
tmu_pipe,exceptions,8
tmu_pipe,hold_slack_ns,0.05404
tmu_pipe,max_delays_ns,14.1897
tmu_pipe,period_ns,7.299
tmu_pipe,power_mw,10.8924
tmu_pipe,setup_slack_ns,0.366272
tmu_pipe,synth_cells,11510
tmu_pipe,timed_endpoints,8019
tmu_pipe,wire_length_um,650324
tmu_pipe_150,bench_fill_next_hit_cycles,2
tmu_pipe_150,bench_fill_to_pixel_north_cycles,12
tmu_pipe_150,bench_fill_to_pixel_south_cycles,13
tmu_pipe_150,bench_held_fragments,64
tmu_pipe_150,bench_hit_latency_cycles,17
tmu_pipe_150,bench_hit_pixels_per_cycle,2
tmu_pipe_150,bench_throttled_pixels_per_cycle,1.75
tmu_pipe_150,cell_area_um2,240891
tmu_pipe_150,core_area_um2,608715
tmu_pipe_150,die_area_um2,622116
tmu_pipe_150,excepted_endpoints,578
tmu_pipe_150,exceptions,8
tmu_pipe_150,hold_slack_ns,0.011844
tmu_pipe_150,max_delays_ns,13.9998
tmu_pipe_150,period_ns,6.666
tmu_pipe_150,power_mw,11.6597
tmu_pipe_150,setup_slack_ns,0.123784
tmu_pipe_150,synth_cells,11979
tmu_pipe_150,timed_endpoints,8019
tmu_pipe_150,wire_length_um,666275
tmu_pipe_b0,bench_fill_next_hit_cycles,2
tmu_pipe_b0,bench_fill_to_pixel_north_cycles,12
tmu_pipe_b0,bench_fill_to_pixel_south_cycles,13
tmu_pipe_b0,bench_held_fragments,64
tmu_pipe_b0,bench_hit_latency_cycles,17
tmu_pipe_b0,bench_hit_pixels_per_cycle,2
tmu_pipe_b0,bench_throttled_pixels_per_cycle,1.75
tmu_pipe_b0,cell_area_um2,249652
tmu_pipe_b0,core_area_um2,608715
tmu_pipe_b0,die_area_um2,622116
tmu_pipe_b0,excepted_endpoints,578
tmu_pipe_b0,exceptions,8
tmu_pipe_b0,hold_slack_ns,0.097774
tmu_pipe_b0,max_delays_ns,14.1897
tmu_pipe_b0,period_ns,7.299
tmu_pipe_b0,power_mw,11.1921
tmu_pipe_b0,setup_slack_ns,0.442901
tmu_pipe_b0,synth_cells,11932
tmu_pipe_b0,timed_endpoints,8091
tmu_pipe_b0,wire_length_um,665424
tmu_pipe_b1,bench_fill_next_hit_cycles,2
tmu_pipe_b1,bench_fill_to_pixel_north_cycles,12
tmu_pipe_b1,bench_fill_to_pixel_south_cycles,13
tmu_pipe_b1,bench_held_fragments,64
tmu_pipe_b1,bench_hit_latency_cycles,17
tmu_pipe_b1,bench_hit_pixels_per_cycle,2
tmu_pipe_b1,bench_throttled_pixels_per_cycle,1.75
tmu_pipe_b1,cell_area_um2,249652
tmu_pipe_b1,core_area_um2,608715
tmu_pipe_b1,die_area_um2,622116
tmu_pipe_b1,excepted_endpoints,578
tmu_pipe_b1,exceptions,8
tmu_pipe_b1,hold_slack_ns,0.09774
tmu_pipe_b1,max_delays_ns,14.1897
tmu_pipe_b1,period_ns,7.299
tmu_pipe_b1,power_mw,11.1975
tmu_pipe_b1,setup_slack_ns,0.442822
tmu_pipe_b1,synth_cells,11967
tmu_pipe_b1,timed_endpoints,8091
tmu_pipe_b1,wire_length_um,667850
tmu_pipe_c,bench_fill_next_hit_cycles,2
tmu_pipe_c,bench_fill_to_pixel_north_cycles,12
tmu_pipe_c,bench_fill_to_pixel_south_cycles,13
tmu_pipe_c,bench_held_fragments,64
tmu_pipe_c,bench_hit_latency_cycles,17
tmu_pipe_c,bench_hit_pixels_per_cycle,2
tmu_pipe_c,bench_throttled_pixels_per_cycle,1.75
tmu_pipe_c,cell_area_um2,249641
tmu_pipe_c,core_area_um2,608715
tmu_pipe_c,die_area_um2,622116
tmu_pipe_c,excepted_endpoints,578
tmu_pipe_c,exceptions,8
tmu_pipe_c,hold_slack_ns,0.108026
tmu_pipe_c,max_delays_ns,14.1897
tmu_pipe_c,period_ns,7.299
tmu_pipe_c,power_mw,8.49557
tmu_pipe_c,setup_slack_ns,0.280964
tmu_pipe_c,synth_cells,11766
tmu_pipe_c,timed_endpoints,8115
tmu_pipe_c,wire_length_um,689562
tmu_pipe_d,bench_fill_next_hit_cycles,2
tmu_pipe_d,bench_fill_to_pixel_north_cycles,12
tmu_pipe_d,bench_fill_to_pixel_south_cycles,13
tmu_pipe_d,bench_held_fragments,64
tmu_pipe_d,bench_hit_latency_cycles,17
tmu_pipe_d,bench_hit_pixels_per_cycle,2
tmu_pipe_d,bench_throttled_pixels_per_cycle,1.75
tmu_pipe_d,cell_area_um2,305643
tmu_pipe_d,core_area_um2,849836
tmu_pipe_d,die_area_um2,865687
tmu_pipe_d,excepted_endpoints,648
tmu_pipe_d,exceptions,8
tmu_pipe_d,hold_slack_ns,0.11211
tmu_pipe_d,max_delays_ns,14.1897
tmu_pipe_d,period_ns,7.299
tmu_pipe_d,power_mw,9.79638
tmu_pipe_d,setup_slack_ns,0.24668
tmu_pipe_d,synth_cells,13874
tmu_pipe_d,timed_endpoints,10035
tmu_pipe_d,wire_length_um,860652
tmu_pipe_eco,bench_fill_next_hit_cycles,2
tmu_pipe_eco,bench_fill_to_pixel_north_cycles,12
tmu_pipe_eco,bench_fill_to_pixel_south_cycles,13
tmu_pipe_eco,bench_held_fragments,64
tmu_pipe_eco,bench_hit_latency_cycles,17
tmu_pipe_eco,bench_hit_pixels_per_cycle,2
tmu_pipe_eco,bench_throttled_pixels_per_cycle,1.75
tmu_pipe_eco,cell_area_um2,241651
tmu_pipe_eco,core_area_um2,608715
tmu_pipe_eco,die_area_um2,622116
tmu_pipe_eco,excepted_endpoints,578
tmu_pipe_eco,exceptions,8
tmu_pipe_eco,hold_slack_ns,0.050766
tmu_pipe_eco,max_delays_ns,14.1897
tmu_pipe_eco,period_ns,7.299
tmu_pipe_eco,power_mw,10.9456
tmu_pipe_eco,setup_slack_ns,0.258419
tmu_pipe_eco,synth_cells,11932
tmu_pipe_eco,timed_endpoints,8019
tmu_pipe_eco,wire_length_um,680963
