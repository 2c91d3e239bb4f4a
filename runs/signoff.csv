name,figure,value
mhv_tile,bench_tile_interval_cycles,64
mhv_tile,cell_area_um2,4721.59
mhv_tile,core_area_um2,8819.73
mhv_tile,die_area_um2,9238.47
mhv_tile,excepted_endpoints,0
mhv_tile,exceptions,1
mhv_tile,hold_slack_ns,0.006496
mhv_tile,period_ns,1.176
mhv_tile,power_mw,7.38611
mhv_tile,setup_slack_ns,0.004527
mhv_tile,synth_cells,33194
mhv_tile,timed_endpoints,19472
mhv_tile,wire_length_um,206052
mhv_top,bench_candidate_interval_cycles,4
mhv_top,bench_workload_end_ns,2635.4
mhv_top,bench_workload_start_ns,1431.2
mhv_top,cell_area_um2,7021.22
mhv_top,core_area_um2,310558
mhv_top,die_area_um2,313578
mhv_top,excepted_endpoints,12776
mhv_top,exceptions,17
mhv_top,hold_slack_ns,0.003324
mhv_top,max_delays_ns,13.676
mhv_top,period_ns,1.176
mhv_top,power_mw,211.071
mhv_top,setup_slack_ns,-0.113771
mhv_top,synth_cells,25856
mhv_top,timed_endpoints,35108
mhv_top,wire_length_um,2.06122e+06
