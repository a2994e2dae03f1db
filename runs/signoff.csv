name,figure,value
engine,bench_candidate_interval_cycles,4
engine,bench_seed_to_track_cycles,137
engine,bench_step_cycles,16
engine,cell_area_um2,522431
engine,core_area_um2,1.2614e+06
engine,die_area_um2,1.73844e+06
engine,excepted_endpoints,6
engine,exceptions,8
engine,hold_slack_ns,0.1193
engine,max_delays_ns,7
engine,period_ns,7.27
engine,power_mw,31.1905
engine,setup_slack_ns,0.688026
engine,synth_cells,22559
engine,timed_endpoints,27784
engine,wire_length_um,1.40267e+06
engine150,bench_candidate_interval_cycles,4
engine150,bench_seed_to_track_cycles,137
engine150,bench_step_cycles,16
engine150,cell_area_um2,526022
engine150,core_area_um2,1.2614e+06
engine150,die_area_um2,1.73844e+06
engine150,excepted_endpoints,6
engine150,exceptions,8
engine150,hold_slack_ns,0.130659
engine150,max_delays_ns,6.4
engine150,period_ns,6.667
engine150,power_mw,34.6728
engine150,setup_slack_ns,0.291182
engine150,synth_cells,22756
engine150,timed_endpoints,27784
engine150,wire_length_um,1.36322e+06
tracker,bench_candidate_interval_cycles,4
tracker,bench_seed_to_track_cycles,137
tracker,bench_step_cycles,16
tracker,cell_area_um2,465443
tracker,core_area_um2,1.04562e+07
tracker,die_area_um2,1.07444e+07
tracker,excepted_endpoints,234
tracker,exceptions,12
tracker,hold_slack_ns,0.091395
tracker,max_delays_ns,7
tracker,period_ns,7.27
tracker,power_mw,148.296
tracker,setup_slack_ns,0.335678
tracker,synth_cells,12396
tracker,timed_endpoints,28300
tracker,wire_length_um,3.23867e+06
tracker150,bench_candidate_interval_cycles,4
tracker150,bench_seed_to_track_cycles,137
tracker150,bench_step_cycles,16
tracker150,cell_area_um2,469483
tracker150,core_area_um2,1.04562e+07
tracker150,die_area_um2,1.07444e+07
tracker150,excepted_endpoints,234
tracker150,exceptions,12
tracker150,hold_slack_ns,0.102928
tracker150,max_delays_ns,6.4
tracker150,period_ns,6.667
tracker150,power_mw,164.845
tracker150,setup_slack_ns,0.099694
tracker150,synth_cells,12364
tracker150,timed_endpoints,28300
tracker150,wire_length_um,3.24707e+06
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
