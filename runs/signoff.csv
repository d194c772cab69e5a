name,figure,value
brx,bench_live_latency_cycles,620
brx,bench_live_latency_spread_cycles,0
brx,bench_pass_cycles,783
brx,bench_storm_end_ns,1.22134e+06
brx,bench_storm_start_ns,1.13627e+06
brx,cell_area_um2,1.02212e+06
brx,core_area_um2,4.84445e+06
brx,die_area_um2,4.94321e+06
brx,excepted_endpoints,122
brx,exceptions,21
brx,hold_slack_ns,0.046356
brx,max_delays_ns,8.333
brx,period_ns,8.333
brx,power_mw,49.668
brx,setup_slack_ns,0.003778
brx,synth_cells,58295
brx,timed_endpoints,32505
brx,wire_length_um,5.33e+06
