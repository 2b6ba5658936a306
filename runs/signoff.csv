name,figure,value
mokolo_sgm,bench_cycles,16690
mokolo_sgm,bench_cycles_per_pixel,8
mokolo_sgm,bench_workload_from_ns,206.6
mokolo_sgm,bench_workload_to_ns,15623
mokolo_sgm,cell_area_um2,7469.45
mokolo_sgm,core_area_um2,44498.2
mokolo_sgm,die_area_um2,45419.6
mokolo_sgm,excepted_endpoints,176
mokolo_sgm,exceptions,14
mokolo_sgm,hold_slack_ns,0.003454
mokolo_sgm,max_delays_ns,0.941
mokolo_sgm,period_ns,0.941
mokolo_sgm,power_mw,99.193
mokolo_sgm,setup_slack_ns,0.03894
mokolo_sgm,synth_cells,36603
mokolo_sgm,timed_endpoints,42154
mokolo_sgm,wire_length_um,382794
mokolo_sgm_1_1,bench_cycles,16690
mokolo_sgm_1_1,bench_cycles_per_pixel,8
mokolo_sgm_1_1,bench_workload_from_ns,206.6
mokolo_sgm_1_1,bench_workload_to_ns,15623
mokolo_sgm_1_1,cell_area_um2,7498.04
mokolo_sgm_1_1,core_area_um2,44498.2
mokolo_sgm_1_1,die_area_um2,45419.6
mokolo_sgm_1_1,excepted_endpoints,208
mokolo_sgm_1_1,exceptions,14
mokolo_sgm_1_1,hold_slack_ns,0.002519
mokolo_sgm_1_1,max_delays_ns,0.941
mokolo_sgm_1_1,period_ns,0.941
mokolo_sgm_1_1,power_mw,99.2103
mokolo_sgm_1_1,setup_slack_ns,0.035231
mokolo_sgm_1_1,synth_cells,36936
mokolo_sgm_1_1,timed_endpoints,42308
mokolo_sgm_1_1,wire_length_um,386061
mokolo_sgm_1_2,bench_cycles,16690
mokolo_sgm_1_2,bench_cycles_per_pixel,8
mokolo_sgm_1_2,bench_workload_from_ns,206.6
mokolo_sgm_1_2,bench_workload_to_ns,15623
mokolo_sgm_1_2,cell_area_um2,6833.51
mokolo_sgm_1_2,core_area_um2,44498.2
mokolo_sgm_1_2,die_area_um2,45419.6
mokolo_sgm_1_2,excepted_endpoints,208
mokolo_sgm_1_2,exceptions,14
mokolo_sgm_1_2,hold_slack_ns,0.003079
mokolo_sgm_1_2,max_delays_ns,0.941
mokolo_sgm_1_2,period_ns,0.941
mokolo_sgm_1_2,power_mw,95.9319
mokolo_sgm_1_2,setup_slack_ns,0.038755
mokolo_sgm_1_2,synth_cells,36936
mokolo_sgm_1_2,timed_endpoints,42308
mokolo_sgm_1_2,wire_length_um,371609
