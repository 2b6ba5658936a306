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
