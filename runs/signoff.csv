name,figure,value
engine,bench_candidate_interval_cycles,4
engine,bench_seed_to_track_cycles,137
engine,bench_step_cycles,16
engine,cell_area_um2,506368
engine,core_area_um2,1.2614e+06
engine,die_area_um2,1.73844e+06
engine,excepted_endpoints,6
engine,exceptions,6
engine,hold_slack_ns,0.122522
engine,max_delays_ns,7
engine,period_ns,7.27
engine,power_mw,30.9689
engine,setup_slack_ns,0.540686
engine,synth_cells,22338
engine,timed_endpoints,18477
engine,wire_length_um,1.3701e+06
engine150,bench_candidate_interval_cycles,4
engine150,bench_seed_to_track_cycles,137
engine150,bench_step_cycles,16
engine150,cell_area_um2,505652
engine150,core_area_um2,1.2614e+06
engine150,die_area_um2,1.73844e+06
engine150,excepted_endpoints,6
engine150,exceptions,6
engine150,hold_slack_ns,0.130156
engine150,max_delays_ns,6.4
engine150,period_ns,6.667
engine150,power_mw,33.6292
engine150,setup_slack_ns,0.305098
engine150,synth_cells,22668
engine150,timed_endpoints,18477
engine150,wire_length_um,1.36745e+06
engine150_eco1,bench_candidate_interval_cycles,4
engine150_eco1,bench_seed_to_track_cycles,137
engine150_eco1,bench_step_cycles,16
engine150_eco1,cell_area_um2,506002
engine150_eco1,core_area_um2,1.2614e+06
engine150_eco1,die_area_um2,1.73844e+06
engine150_eco1,excepted_endpoints,6
engine150_eco1,exceptions,6
engine150_eco1,hold_slack_ns,0.130156
engine150_eco1,max_delays_ns,6.4
engine150_eco1,period_ns,6.667
engine150_eco1,power_mw,33.6499
engine150_eco1,setup_slack_ns,0.305818
engine150_eco1,synth_cells,22725
engine150_eco1,timed_endpoints,18493
engine150_eco1,wire_length_um,1.37173e+06
engine_eco1,bench_candidate_interval_cycles,4
engine_eco1,bench_seed_to_track_cycles,137
engine_eco1,bench_step_cycles,16
engine_eco1,cell_area_um2,506704
engine_eco1,core_area_um2,1.2614e+06
engine_eco1,die_area_um2,1.73844e+06
engine_eco1,excepted_endpoints,6
engine_eco1,exceptions,6
engine_eco1,hold_slack_ns,0.122572
engine_eco1,max_delays_ns,7
engine_eco1,period_ns,7.27
engine_eco1,power_mw,30.9849
engine_eco1,setup_slack_ns,0.541139
engine_eco1,synth_cells,22349
engine_eco1,timed_endpoints,18493
engine_eco1,wire_length_um,1.37286e+06
tracker,bench_candidate_interval_cycles,4
tracker,bench_seed_to_track_cycles,137
tracker,bench_step_cycles,16
tracker,cell_area_um2,449501
tracker,core_area_um2,1.04562e+07
tracker,die_area_um2,1.07444e+07
tracker,excepted_endpoints,248
tracker,exceptions,10
tracker,hold_slack_ns,0.090373
tracker,max_delays_ns,7
tracker,period_ns,7.27
tracker,power_mw,162.584
tracker,setup_slack_ns,0.376165
tracker,synth_cells,17864
tracker,timed_endpoints,18554
tracker,wire_length_um,3.15008e+06
tracker150,bench_candidate_interval_cycles,4
tracker150,bench_seed_to_track_cycles,137
tracker150,bench_step_cycles,16
tracker150,cell_area_um2,448942
tracker150,core_area_um2,1.04562e+07
tracker150,die_area_um2,1.07444e+07
tracker150,excepted_endpoints,248
tracker150,exceptions,10
tracker150,hold_slack_ns,0.065706
tracker150,max_delays_ns,6.4
tracker150,period_ns,6.667
tracker150,power_mw,174.966
tracker150,setup_slack_ns,0.114964
tracker150,synth_cells,17918
tracker150,timed_endpoints,18554
tracker150,wire_length_um,2.99406e+06
tracker150_eco1,bench_candidate_interval_cycles,4
tracker150_eco1,bench_seed_to_track_cycles,137
tracker150_eco1,bench_step_cycles,16
tracker150_eco1,cell_area_um2,448942
tracker150_eco1,core_area_um2,1.04562e+07
tracker150_eco1,die_area_um2,1.07444e+07
tracker150_eco1,excepted_endpoints,248
tracker150_eco1,exceptions,10
tracker150_eco1,hold_slack_ns,0.065706
tracker150_eco1,max_delays_ns,6.4
tracker150_eco1,period_ns,6.667
tracker150_eco1,power_mw,175.049
tracker150_eco1,setup_slack_ns,0.114964
tracker150_eco1,synth_cells,17918
tracker150_eco1,timed_endpoints,18554
tracker150_eco1,wire_length_um,2.99406e+06
tracker_eco1,bench_candidate_interval_cycles,4
tracker_eco1,bench_seed_to_track_cycles,137
tracker_eco1,bench_step_cycles,16
tracker_eco1,cell_area_um2,449501
tracker_eco1,core_area_um2,1.04562e+07
tracker_eco1,die_area_um2,1.07444e+07
tracker_eco1,excepted_endpoints,248
tracker_eco1,exceptions,10
tracker_eco1,hold_slack_ns,0.090373
tracker_eco1,max_delays_ns,7
tracker_eco1,period_ns,7.27
tracker_eco1,power_mw,162.648
tracker_eco1,setup_slack_ns,0.37616
tracker_eco1,synth_cells,17864
tracker_eco1,timed_endpoints,18554
tracker_eco1,wire_length_um,3.15008e+06
