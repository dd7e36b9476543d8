name,figure,value
marabou_lse,bench_cycles,4239
marabou_lse,bench_frame_cycles,4
marabou_lse,bench_latency_cycles,18
marabou_lse,cell_area_um2,799621
marabou_lse,cell_power_mw,19.3489
marabou_lse,core_area_um2,4.85612e+06
marabou_lse,die_area_um2,4.93332e+06
marabou_lse,excepted_endpoints,17378
marabou_lse,exceptions,8
marabou_lse,hold_slack_ns,0.100773
marabou_lse,max_delays_ns,61.42
marabou_lse,period_ns,7.14
marabou_lse,power_mw,38.4699
marabou_lse,setup_slack_ns,0.279146
marabou_lse,synth_cells,22191
marabou_lse,timed_endpoints,54468
marabou_lse,wire_length_um,3.7959e+06
