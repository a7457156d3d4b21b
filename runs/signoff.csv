name,figure,value
dcu-func,bench_burst_from_ns,3460
dcu-func,bench_burst_to_ns,4460
dcu-func,bench_cycles,4604
dcu-func,bench_fence_cycles_worst,29
dcu-func,bench_fill_rate_pct,37.1
dcu-func,bench_inv_latency_cycles,8
dcu-func,bench_inv_rate_pct,100
dcu-func,bench_shift_from_ns,4783.5
dcu-func,bench_shift_to_ns,6283.5
dcu-func,bench_snoop_rate_pct,99.6
dcu-func,bench_tracker_entries,24
dcu-func,cell_area_um2,9494.32
dcu-func,core_area_um2,34371.5
dcu-func,die_area_um2,36027.8
dcu-func,die_aspect,1.51049
dcu-func,excepted_endpoints,35584
dcu-func,exceptions,14
dcu-func,fill_rate_per_entry,0.989333
dcu-func,hold_slack_ns,0.000118
dcu-func,max_delays_ns,5
dcu-func,period_ns,1
dcu-func,power_mw,94.387
dcu-func,setup_slack_ns,0.01025
dcu-func,synth_cells,51103
dcu-func,timed_endpoints,82440
dcu-func,wire_length_um,515435
dcu-shift,bench_burst_from_ns,3460
dcu-shift,bench_burst_to_ns,4460
dcu-shift,bench_cycles,820
dcu-shift,bench_fence_cycles_worst,5
dcu-shift,bench_fill_rate_pct,37.1
dcu-shift,bench_inv_latency_cycles,8
dcu-shift,bench_inv_rate_pct,100
dcu-shift,bench_shift_from_ns,4783.5
dcu-shift,bench_shift_to_ns,6283.5
dcu-shift,bench_snoop_rate_pct,99.6
dcu-shift,bench_tracker_entries,24
dcu-shift,cell_area_um2,9494.32
dcu-shift,core_area_um2,34371.5
dcu-shift,die_area_um2,36027.8
dcu-shift,die_aspect,1.51049
dcu-shift,excepted_endpoints,35584
dcu-shift,exceptions,14
dcu-shift,fill_rate_per_entry,0.989333
dcu-shift,hold_slack_ns,0.000118
dcu-shift,max_delays_ns,5
dcu-shift,period_ns,1
dcu-shift,power_mw,26.8986
dcu-shift,setup_slack_ns,0.01025
dcu-shift,synth_cells,51103
dcu-shift,timed_endpoints,82440
dcu-shift,wire_length_um,515435
