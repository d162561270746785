name,figure,value
ess_lane,bench_bypass_latency_cycles,5
ess_lane,bench_cycles,42126
ess_lane,bench_labels_per_cycle,192
ess_lane,bench_power_end_ns,28246
ess_lane,bench_power_start_ns,26916
ess_lane,bench_power_window_cycles,1964
ess_lane,bench_shaped_latency_cycles,34
ess_lane,cell_area_um2,5056.93
ess_lane,core_area_um2,37549.2
ess_lane,die_area_um2,37549.2
ess_lane,excepted_endpoints,8
ess_lane,exceptions,7
ess_lane,hold_slack_ns,0.005103
ess_lane,period_ns,0.6779
ess_lane,power_mw,98.4767
ess_lane,setup_slack_ns,0.014966
ess_lane,synth_cells,31411
ess_lane,timed_endpoints,29777
ess_lane,wire_length_um,418206
ess_top,bench_bypass_latency_cycles,5
ess_top,bench_cycles,42126
ess_top,bench_labels_per_cycle,192
ess_top,bench_power_end_ns,28246
ess_top,bench_power_start_ns,26916
ess_top,bench_power_window_cycles,1964
ess_top,bench_shaped_latency_cycles,34
ess_top,cell_area_um2,4010.2
ess_top,core_area_um2,179118
ess_top,die_area_um2,179118
ess_top,die_aspect,1.4606
ess_top,excepted_endpoints,9554
ess_top,exceptions,14
ess_top,hold_slack_ns,0.012282
ess_top,max_delays_ns,5.6779
ess_top,period_ns,0.6779
ess_top,power_mw,455.94
ess_top,setup_slack_ns,0.02002
ess_top,synth_cells,16322
ess_top,timed_endpoints,33408
ess_top,wire_length_um,767690
