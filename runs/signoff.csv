name,figure,value
engine,bench_candidate_interval_cycles,4
engine,bench_seed_to_track_cycles,137
engine,bench_step_cycles,16
engine,cell_area_um2,504902
engine,core_area_um2,1.2614e+06
engine,die_area_um2,1.73844e+06
engine,excepted_endpoints,6
engine,exceptions,6
engine,hold_slack_ns,0.130077
engine,max_delays_ns,7
engine,period_ns,7.27
engine,power_mw,30.86
engine,setup_slack_ns,0.585307
engine,synth_cells,22338
engine,timed_endpoints,18477
engine,wire_length_um,1.36937e+06
tracker,bench_candidate_interval_cycles,4
tracker,bench_seed_to_track_cycles,137
tracker,bench_step_cycles,16
tracker,cell_area_um2,495099
tracker,core_area_um2,1.04562e+07
tracker,die_area_um2,1.07444e+07
tracker,excepted_endpoints,248
tracker,exceptions,10
tracker,hold_slack_ns,0.040235
tracker,max_delays_ns,7
tracker,period_ns,7.27
tracker,power_mw,162.228
tracker,setup_slack_ns,0.492165
tracker,synth_cells,17864
tracker,timed_endpoints,18554
tracker,wire_length_um,3.39046e+06
