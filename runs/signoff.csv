name,figure,value
pdec,bench_cycles_per_candidate,1371.2
pdec,bench_first_pass_latency_cycles,1052
pdec,cell_area_um2,8512.68
pdec,core_area_um2,19291.3
pdec,die_area_um2,20344.6
pdec,excepted_endpoints,358
pdec,exceptions,14
pdec,hold_slack_ns,0.002308
pdec,max_delays_ns,11.5
pdec,period_ns,1
pdec,power_mw,75.4628
pdec,setup_slack_ns,0.010296
pdec,synth_cells,57079
pdec,timed_endpoints,29452
pdec,wire_length_um,633854
