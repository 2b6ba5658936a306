name,figure,value
mokolo_sgm,bench_cycles,16690
mokolo_sgm,bench_cycles_per_pixel,8
mokolo_sgm,bench_workload_from_ns,206.6
mokolo_sgm,bench_workload_to_ns,15623
mokolo_sgm,cell_area_um2,7520.23
mokolo_sgm,core_area_um2,44498.2
mokolo_sgm,die_area_um2,45419.6
mokolo_sgm,excepted_endpoints,176
mokolo_sgm,exceptions,14
mokolo_sgm,hold_slack_ns,0.003316
mokolo_sgm,max_delays_ns,0.941
mokolo_sgm,period_ns,0.941
mokolo_sgm,power_mw,99.199
mokolo_sgm,setup_slack_ns,0.021058
mokolo_sgm,synth_cells,36567
mokolo_sgm,timed_endpoints,42150
mokolo_sgm,wire_length_um,383350
mokolo_sgm_1_1,bench_cycles,16690
mokolo_sgm_1_1,bench_cycles_per_pixel,8
mokolo_sgm_1_1,bench_workload_from_ns,206.6
mokolo_sgm_1_1,bench_workload_to_ns,15623
mokolo_sgm_1_1,cell_area_um2,7548.75
mokolo_sgm_1_1,core_area_um2,44498.2
mokolo_sgm_1_1,die_area_um2,45419.6
mokolo_sgm_1_1,excepted_endpoints,208
mokolo_sgm_1_1,exceptions,14
mokolo_sgm_1_1,hold_slack_ns,0.003159
mokolo_sgm_1_1,max_delays_ns,0.941
mokolo_sgm_1_1,period_ns,0.941
mokolo_sgm_1_1,power_mw,99.217
mokolo_sgm_1_1,setup_slack_ns,0.018006
mokolo_sgm_1_1,synth_cells,36374
mokolo_sgm_1_1,timed_endpoints,42304
mokolo_sgm_1_1,wire_length_um,386743
mokolo_sgm_1_2,bench_cycles,16690
mokolo_sgm_1_2,bench_cycles_per_pixel,8
mokolo_sgm_1_2,bench_workload_from_ns,206.6
mokolo_sgm_1_2,bench_workload_to_ns,15623
mokolo_sgm_1_2,cell_area_um2,6967.24
mokolo_sgm_1_2,core_area_um2,44498.2
mokolo_sgm_1_2,die_area_um2,45419.6
mokolo_sgm_1_2,excepted_endpoints,208
mokolo_sgm_1_2,exceptions,14
mokolo_sgm_1_2,hold_slack_ns,0.00503
mokolo_sgm_1_2,max_delays_ns,0.941
mokolo_sgm_1_2,period_ns,0.941
mokolo_sgm_1_2,power_mw,95.8066
mokolo_sgm_1_2,setup_slack_ns,0.023708
mokolo_sgm_1_2,synth_cells,36374
mokolo_sgm_1_2,timed_endpoints,42304
mokolo_sgm_1_2,wire_length_um,377938
