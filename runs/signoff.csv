name,figure,value
pbc,bench_cycles,5179
pbc,bench_lane_triangles_per_kcycle,500.5
pbc,bench_open_blocks,3.99
pbc,bench_sequential_triangles_per_kcycle,575.2
pbc,bench_triangles_per_kcycle,2000
pbc,bench_window_end_ns,4153.76
pbc,bench_window_start_ns,376.1
pbc,cell_area_um2,15707.6
pbc,core_area_um2,95742
pbc,die_area_um2,97686.3
pbc,excepted_endpoints,8
pbc,exceptions,6
pbc,hold_slack_ns,0.006911
pbc,max_delays_ns,0.833
pbc,period_ns,0.833
pbc,power_mw,307.324
pbc,setup_slack_ns,0.033884
pbc,synth_cells,51495
pbc,timed_endpoints,119946
pbc,wire_length_um,928955
pbc_eco,bench_cycles,5179
pbc_eco,bench_lane_triangles_per_kcycle,500.5
pbc_eco,bench_open_blocks,3.99
pbc_eco,bench_sequential_triangles_per_kcycle,575.2
pbc_eco,bench_triangles_per_kcycle,2000
pbc_eco,bench_window_end_ns,4153.76
pbc_eco,bench_window_start_ns,376.1
pbc_eco,cell_area_um2,15574.4
pbc_eco,core_area_um2,95742
pbc_eco,die_area_um2,97686.3
pbc_eco,excepted_endpoints,8
pbc_eco,exceptions,6
pbc_eco,hold_slack_ns,0.008487
pbc_eco,max_delays_ns,0.833
pbc_eco,period_ns,0.833
pbc_eco,power_mw,471.421
pbc_eco,setup_slack_ns,0.02734
pbc_eco,synth_cells,51490
pbc_eco,timed_endpoints,119946
pbc_eco,wire_length_um,923455
pbc_lane,bench_cycles,5179
pbc_lane,bench_lane_triangles_per_kcycle,500.5
pbc_lane,bench_open_blocks,3.99
pbc_lane,bench_sequential_triangles_per_kcycle,575.2
pbc_lane,bench_triangles_per_kcycle,2000
pbc_lane,bench_window_end_ns,4153.76
pbc_lane,bench_window_start_ns,376.1
pbc_lane,cell_area_um2,4718.55
pbc_lane,core_area_um2,9773.27
pbc_lane,die_area_um2,10213.3
pbc_lane,excepted_endpoints,0
pbc_lane,exceptions,2
pbc_lane,hold_slack_ns,0.000833
pbc_lane,period_ns,0.833
pbc_lane,power_mw,48.3295
pbc_lane,setup_slack_ns,0.003992
pbc_lane,synth_cells,25659
pbc_lane,timed_endpoints,25934
pbc_lane,wire_length_um,204128
pbc_packer,bench_cycles,5179
pbc_packer,bench_lane_triangles_per_kcycle,500.5
pbc_packer,bench_open_blocks,3.99
pbc_packer,bench_sequential_triangles_per_kcycle,575.2
pbc_packer,bench_triangles_per_kcycle,2000
pbc_packer,bench_window_end_ns,4153.76
pbc_packer,bench_window_start_ns,376.1
pbc_packer,cell_area_um2,8568.16
pbc_packer,core_area_um2,14865.7
pbc_packer,die_area_um2,15398.4
pbc_packer,excepted_endpoints,0
pbc_packer,exceptions,2
pbc_packer,hold_slack_ns,0.005156
pbc_packer,period_ns,0.833
pbc_packer,power_mw,43.1286
pbc_packer,setup_slack_ns,0.010241
pbc_packer,synth_cells,38797
pbc_packer,timed_endpoints,56964
pbc_packer,wire_length_um,328785
