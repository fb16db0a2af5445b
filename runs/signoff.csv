name,figure,value
llr_port,bench_replay_tx_words_per_cycle,1
llr_port,bench_replay_words_per_cycle,1
llr_port,cell_area_um2,6364.18
llr_port,core_area_um2,9331.67
llr_port,die_area_um2,9414.25
llr_port,excepted_endpoints,4994
llr_port,exceptions,30
llr_port,hold_slack_ns,0.009904
llr_port,max_delays_ns,12.28
llr_port,period_ns,1
llr_port,power_mw,10.8293
llr_port,setup_slack_ns,0.028437
llr_port,synth_cells,32013
llr_port,timed_endpoints,44251
llr_port,wire_length_um,232153
llr_slice,bench_replay_tx_words_per_cycle,1
llr_slice,bench_replay_words_per_cycle,1
llr_slice,cell_area_um2,3738.34
llr_slice,core_area_um2,139397
llr_slice,die_area_um2,140058
llr_slice,excepted_endpoints,4756
llr_slice,exceptions,24
llr_slice,hold_slack_ns,0.00853
llr_slice,max_delays_ns,12.28
llr_slice,period_ns,1
llr_slice,power_mw,204.762
llr_slice,setup_slack_ns,0.027704
llr_slice,synth_cells,15415
llr_slice,timed_endpoints,45494
llr_slice,wire_length_um,738651
