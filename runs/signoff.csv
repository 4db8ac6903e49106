name,figure,value
pce_lane,bench_cycles,1025
pce_lane,bench_triangles_per_cycle,4
pce_lane,bench_workload_end_ns,1002.88
pce_lane,bench_workload_start_ns,37.248
pce_lane,cell_area_um2,3932.75
pce_lane,core_area_um2,8420.61
pce_lane,die_area_um2,8836.94
pce_lane,excepted_endpoints,0
pce_lane,exceptions,1
pce_lane,hold_slack_ns,0.008691
pce_lane,period_ns,0.943
pce_lane,power_mw,61.4725
pce_lane,setup_slack_ns,0.058276
pce_lane,synth_cells,20687
pce_lane,timed_endpoints,18942
pce_lane,wire_length_um,142601
