name,figure,value
marabou_lse,bench_cycles,4235
marabou_lse,bench_frame_cycles,4
marabou_lse,bench_latency_cycles,18
marabou_lse,cell_area_um2,805169
marabou_lse,cell_power_mw,19.7616
marabou_lse,core_area_um2,4.85612e+06
marabou_lse,die_area_um2,4.93332e+06
marabou_lse,excepted_endpoints,17060
marabou_lse,exceptions,8
marabou_lse,hold_slack_ns,0.113681
marabou_lse,max_delays_ns,61.42
marabou_lse,period_ns,7.14
marabou_lse,power_mw,38.9171
marabou_lse,setup_slack_ns,0.311281
marabou_lse,synth_cells,22091
marabou_lse,timed_endpoints,54451
marabou_lse,wire_length_um,3.74057e+06
