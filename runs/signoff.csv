name,figure,value
pdec,bench_cycles_per_candidate,1371.2
pdec,bench_first_pass_latency_cycles,1052
pdec,cell_area_um2,8413.04
pdec,core_area_um2,19291.3
pdec,die_area_um2,19988.8
pdec,excepted_endpoints,358
pdec,exceptions,14
pdec,hold_slack_ns,-0.004854
pdec,max_delays_ns,11.5
pdec,period_ns,1
pdec,power_mw,75.0902
pdec,setup_slack_ns,-0.032961
pdec,synth_cells,57376
pdec,timed_endpoints,29348
pdec,wire_length_um,578252
