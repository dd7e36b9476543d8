name,figure,value
marabou_lse,bench_cycles,4235
marabou_lse,bench_frame_cycles,4
marabou_lse,bench_latency_cycles,18
marabou_lse,cell_area_um2,810269
marabou_lse,core_area_um2,4.85612e+06
marabou_lse,die_area_um2,4.93332e+06
marabou_lse,excepted_endpoints,17124
marabou_lse,exceptions,8
marabou_lse,hold_slack_ns,0.112731
marabou_lse,max_delays_ns,65.53
marabou_lse,period_ns,8.51
marabou_lse,power_mw,34.6265
marabou_lse,setup_slack_ns,1.5725
marabou_lse,synth_cells,21224
marabou_lse,timed_endpoints,54430
marabou_lse,wire_length_um,4.00281e+06
marabou_lse_eco2,bench_cycles,4235
marabou_lse_eco2,bench_frame_cycles,4
marabou_lse_eco2,bench_latency_cycles,18
marabou_lse_eco2,cell_area_um2,810269
marabou_lse_eco2,core_area_um2,4.85612e+06
marabou_lse_eco2,die_area_um2,4.93332e+06
marabou_lse_eco2,excepted_endpoints,17126
marabou_lse_eco2,exceptions,8
marabou_lse_eco2,hold_slack_ns,0.112731
marabou_lse_eco2,max_delays_ns,65.53
marabou_lse_eco2,period_ns,8.51
marabou_lse_eco2,power_mw,34.6273
marabou_lse_eco2,setup_slack_ns,1.5725
marabou_lse_eco2,synth_cells,21223
marabou_lse_eco2,timed_endpoints,54436
marabou_lse_eco2,wire_length_um,4.00522e+06
