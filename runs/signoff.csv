name,figure,value
interp,bench_latency_cycles,14
interp,bench_wave_cycles,256
interp,cell_area_um2,7807.53
interp,core_area_um2,36252.2
interp,die_area_um2,37102.7
interp,excepted_endpoints,153
interp,exceptions,15
interp,hold_slack_ns,0.005329
interp,max_delays_ns,2.889
interp,period_ns,0.889
interp,power_mw,50.7093
interp,setup_slack_ns,0.007633
interp,synth_cells,57313
interp,timed_endpoints,31342
interp,wire_length_um,298443
interp_eco1,bench_latency_cycles,14
interp_eco1,bench_wave_cycles,256
interp_eco1,cell_area_um2,7815.68
interp_eco1,core_area_um2,36252.2
interp_eco1,die_area_um2,37102.7
interp_eco1,excepted_endpoints,156
interp_eco1,exceptions,15
interp_eco1,hold_slack_ns,0.005271
interp_eco1,max_delays_ns,2.889
interp_eco1,period_ns,0.889
interp_eco1,power_mw,50.7146
interp_eco1,setup_slack_ns,0.004866
interp_eco1,synth_cells,57175
interp_eco1,timed_endpoints,31354
interp_eco1,wire_length_um,299049
interp_fast,bench_latency_cycles,14
interp_fast,bench_wave_cycles,256
interp_fast,cell_area_um2,7809.16
interp_fast,core_area_um2,36252.2
interp_fast,die_area_um2,37102.7
interp_fast,excepted_endpoints,156
interp_fast,exceptions,15
interp_fast,hold_slack_ns,0.006337
interp_fast,max_delays_ns,2.833
interp_fast,period_ns,0.833
interp_fast,power_mw,52.7673
interp_fast,setup_slack_ns,0.006225
interp_fast,synth_cells,57175
interp_fast,timed_endpoints,31350
interp_fast,wire_length_um,295313
interp_fast_spares,bench_latency_cycles,14
interp_fast_spares,bench_wave_cycles,256
interp_fast_spares,cell_area_um2,8073.3
interp_fast_spares,core_area_um2,36252.2
interp_fast_spares,die_area_um2,37102.7
interp_fast_spares,excepted_endpoints,156
interp_fast_spares,exceptions,15
interp_fast_spares,hold_slack_ns,0.005777
interp_fast_spares,max_delays_ns,2.833
interp_fast_spares,period_ns,0.833
interp_fast_spares,power_mw,53.5681
interp_fast_spares,setup_slack_ns,0.017985
interp_fast_spares,synth_cells,59195
interp_fast_spares,timed_endpoints,31378
interp_fast_spares,wire_length_um,305803
