name,figure,value
pce_lane,bench_cycles,1025
pce_lane,bench_triangles_per_cycle,4
pce_lane,bench_workload_end_ns,1002.88
pce_lane,bench_workload_start_ns,37.248
pce_lane,cell_area_um2,3681.81
pce_lane,core_area_um2,8420.61
pce_lane,die_area_um2,8836.94
pce_lane,excepted_endpoints,4
pce_lane,exceptions,2
pce_lane,hold_slack_ns,0.006571
pce_lane,period_ns,0.943
pce_lane,power_mw,61.5575
pce_lane,setup_slack_ns,0.001756
pce_lane,synth_cells,20687
pce_lane,timed_endpoints,18938
pce_lane,wire_length_um,151488
pce_top,bench_cycles,1025
pce_top,bench_triangles_per_cycle,4
pce_top,bench_workload_end_ns,1002.88
pce_top,bench_workload_start_ns,37.248
pce_top,cell_area_um2,9657.47
pce_top,core_area_um2,80531.4
pce_top,die_area_um2,83058.8
pce_top,excepted_endpoints,20
pce_top,exceptions,2
pce_top,hold_slack_ns,0.008352
pce_top,period_ns,0.943
pce_top,power_mw,301.768
pce_top,setup_slack_ns,0.012436
pce_top,synth_cells,50446
pce_top,timed_endpoints,53496
pce_top,wire_length_um,716294
