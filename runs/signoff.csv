name,figure,value
brx,bench_cancel_lower_db,22.97
brx,bench_cancel_own_db,32.53
brx,bench_cancel_upper_db,24.95
brx,bench_live_latency_cycles,620
brx,bench_live_latency_spread_cycles,0
brx,bench_pass_cycles,917
brx,bench_storm_end_ns,1.26401e+06
brx,bench_storm_lane0_job_pct,49.18
brx,bench_storm_lane1_job_pct,99.65
brx,bench_storm_lane_busy_pct,99.88
brx,bench_storm_min_acquisitions,8
brx,bench_storm_min_channel_power_db,7.09
brx,bench_storm_min_channels,32
brx,bench_storm_start_ns,1.17894e+06
brx,bench_timing_frequency_error,26
brx,bench_timing_start_error_frames,0
brx,cell_area_um2,1.14935e+06
brx,core_area_um2,4.88731e+06
brx,die_area_um2,4.98651e+06
brx,excepted_endpoints,126
brx,exceptions,21
brx,hold_slack_ns,0.087759
brx,max_delays_ns,8.333
brx,period_ns,8.333
brx,power_mw,48.1724
brx,setup_slack_ns,0.105208
brx,synth_cells,65208
brx,timed_endpoints,35482
brx,wire_length_um,5.25729e+06
brx_eco,bench_cancel_lower_db,22.97
brx_eco,bench_cancel_own_db,32.53
brx_eco,bench_cancel_upper_db,24.95
brx_eco,bench_live_latency_cycles,620
brx_eco,bench_live_latency_spread_cycles,0
brx_eco,bench_pass_cycles,917
brx_eco,bench_storm_end_ns,1.26401e+06
brx_eco,bench_storm_lane0_job_pct,49.18
brx_eco,bench_storm_lane1_job_pct,99.65
brx_eco,bench_storm_lane_busy_pct,99.88
brx_eco,bench_storm_min_acquisitions,8
brx_eco,bench_storm_min_channel_power_db,7.09
brx_eco,bench_storm_min_channels,32
brx_eco,bench_storm_start_ns,1.17894e+06
brx_eco,bench_timing_frequency_error,26
brx_eco,bench_timing_start_error_frames,0
brx_eco,cell_area_um2,1.14935e+06
brx_eco,core_area_um2,4.88731e+06
brx_eco,die_area_um2,4.98651e+06
brx_eco,excepted_endpoints,126
brx_eco,exceptions,21
brx_eco,hold_slack_ns,0.087759
brx_eco,max_delays_ns,8.333
brx_eco,period_ns,8.333
brx_eco,power_mw,48.1724
brx_eco,setup_slack_ns,0.105208
brx_eco,synth_cells,65208
brx_eco,timed_endpoints,35482
brx_eco,wire_length_um,5.25729e+06
brx_l3,bench_cancel_lower_db,22.97
brx_l3,bench_cancel_own_db,32.53
brx_l3,bench_cancel_upper_db,24.95
brx_l3,bench_live_latency_cycles,620
brx_l3,bench_live_latency_spread_cycles,0
brx_l3,bench_pass_cycles,462
brx_l3,bench_storm_end_ns,1.26401e+06
brx_l3,bench_storm_lane0_job_pct,99.11
brx_l3,bench_storm_lane1_job_pct,99.19
brx_l3,bench_storm_lane2_job_pct,99.15
brx_l3,bench_storm_lane_busy_pct,99.74
brx_l3,bench_storm_min_acquisitions,8
brx_l3,bench_storm_min_channel_power_db,7.09
brx_l3,bench_storm_min_channels,32
brx_l3,bench_storm_start_ns,1.17894e+06
brx_l3,bench_timing_frequency_error,26
brx_l3,bench_timing_start_error_frames,0
brx_l3,cell_area_um2,1.29358e+06
brx_l3,core_area_um2,5.16531e+06
brx_l3,die_area_um2,5.26728e+06
brx_l3,excepted_endpoints,124
brx_l3,exceptions,21
brx_l3,hold_slack_ns,0.091971
brx_l3,max_delays_ns,8.333
brx_l3,period_ns,8.333
brx_l3,power_mw,71.8251
brx_l3,setup_slack_ns,0.104466
brx_l3,synth_cells,76426
brx_l3,timed_endpoints,37627
brx_l3,wire_length_um,6.16206e+06
