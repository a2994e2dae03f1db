name,figure,value
engine,bench_candidate_interval_cycles,4
engine,bench_seed_to_track_cycles,137
engine,bench_step_cycles,16
engine,cell_area_um2,519027
engine,core_area_um2,1.2614e+06
engine,die_area_um2,1.73844e+06
engine,excepted_endpoints,6
engine,exceptions,6
engine,hold_slack_ns,0.128028
engine,max_delays_ns,7
engine,period_ns,7.27
engine,power_mw,32.648
engine,setup_slack_ns,0.531286
engine,synth_cells,22349
engine,timed_endpoints,18493
engine,wire_length_um,1.38285e+06
engine150,bench_candidate_interval_cycles,4
engine150,bench_seed_to_track_cycles,137
engine150,bench_step_cycles,16
engine150,cell_area_um2,519597
engine150,core_area_um2,1.2614e+06
engine150,die_area_um2,1.73844e+06
engine150,excepted_endpoints,6
engine150,exceptions,6
engine150,hold_slack_ns,0.125039
engine150,max_delays_ns,6.4
engine150,period_ns,6.667
engine150,power_mw,35.4747
engine150,setup_slack_ns,0.29724
engine150,synth_cells,22725
engine150,timed_endpoints,18493
engine150,wire_length_um,1.37577e+06
tracker,bench_candidate_interval_cycles,4
tracker,bench_seed_to_track_cycles,137
tracker,bench_step_cycles,16
tracker,cell_area_um2,491367
tracker,core_area_um2,1.04562e+07
tracker,die_area_um2,1.07444e+07
tracker,excepted_endpoints,248
tracker,exceptions,10
tracker,hold_slack_ns,0.119022
tracker,max_delays_ns,7
tracker,period_ns,7.27
tracker,power_mw,172.15
tracker,setup_slack_ns,0.386097
tracker,synth_cells,17864
tracker,timed_endpoints,18554
tracker,wire_length_um,3.40734e+06
tracker150,bench_candidate_interval_cycles,4
tracker150,bench_seed_to_track_cycles,137
tracker150,bench_step_cycles,16
tracker150,cell_area_um2,487371
tracker150,core_area_um2,1.04562e+07
tracker150,die_area_um2,1.07444e+07
tracker150,excepted_endpoints,248
tracker150,exceptions,10
tracker150,hold_slack_ns,0.112296
tracker150,max_delays_ns,6.4
tracker150,period_ns,6.667
tracker150,power_mw,186.015
tracker150,setup_slack_ns,0.310101
tracker150,synth_cells,17918
tracker150,timed_endpoints,18554
tracker150,wire_length_um,3.03758e+06
tracker150_eco2,bench_candidate_interval_cycles,4
tracker150_eco2,bench_seed_to_track_cycles,137
tracker150_eco2,bench_step_cycles,16
tracker150_eco2,cell_area_um2,487371
tracker150_eco2,core_area_um2,1.04562e+07
tracker150_eco2,die_area_um2,1.07444e+07
tracker150_eco2,excepted_endpoints,248
tracker150_eco2,exceptions,10
tracker150_eco2,hold_slack_ns,0.112296
tracker150_eco2,max_delays_ns,6.4
tracker150_eco2,period_ns,6.667
tracker150_eco2,power_mw,186.184
tracker150_eco2,setup_slack_ns,0.312274
tracker150_eco2,synth_cells,17870
tracker150_eco2,timed_endpoints,18602
tracker150_eco2,wire_length_um,3.05368e+06
tracker_eco2,bench_candidate_interval_cycles,4
tracker_eco2,bench_seed_to_track_cycles,137
tracker_eco2,bench_step_cycles,16
tracker_eco2,cell_area_um2,491367
tracker_eco2,core_area_um2,1.04562e+07
tracker_eco2,die_area_um2,1.07444e+07
tracker_eco2,excepted_endpoints,248
tracker_eco2,exceptions,10
tracker_eco2,hold_slack_ns,0.119022
tracker_eco2,max_delays_ns,7
tracker_eco2,period_ns,7.27
tracker_eco2,power_mw,172.1
tracker_eco2,setup_slack_ns,0.38705
tracker_eco2,synth_cells,17827
tracker_eco2,timed_endpoints,18602
tracker_eco2,wire_length_um,3.42516e+06
