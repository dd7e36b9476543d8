name,figure,value
marabou_lse,bench_cycles,4235
marabou_lse,bench_frame_cycles,4
marabou_lse,bench_latency_cycles,18
marabou_lse,cell_area_um2,769825
marabou_lse,core_area_um2,4.85612e+06
marabou_lse,die_area_um2,4.93332e+06
marabou_lse,excepted_endpoints,17118
marabou_lse,exceptions,8
marabou_lse,hold_slack_ns,0.109977
marabou_lse,max_delays_ns,65.53
marabou_lse,period_ns,8.51
marabou_lse,power_mw,34.1843
marabou_lse,setup_slack_ns,1.31277
marabou_lse,synth_cells,21203
marabou_lse,timed_endpoints,54412
marabou_lse,wire_length_um,3.92317e+06
marabou_lse_eco1,bench_cycles,4235
marabou_lse_eco1,bench_frame_cycles,4
marabou_lse_eco1,bench_latency_cycles,18
marabou_lse_eco1,cell_area_um2,770184
marabou_lse_eco1,core_area_um2,4.85612e+06
marabou_lse_eco1,die_area_um2,4.93332e+06
marabou_lse_eco1,excepted_endpoints,17124
marabou_lse_eco1,exceptions,8
marabou_lse_eco1,hold_slack_ns,0.110011
marabou_lse_eco1,max_delays_ns,65.53
marabou_lse_eco1,period_ns,8.51
marabou_lse_eco1,power_mw,34.1862
marabou_lse_eco1,setup_slack_ns,1.31277
marabou_lse_eco1,synth_cells,21224
marabou_lse_eco1,timed_endpoints,54430
marabou_lse_eco1,wire_length_um,3.92997e+06
