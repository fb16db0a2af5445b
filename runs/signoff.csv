name,figure,value
llr_port,bench_replay_tx_words_per_cycle,1
llr_port,bench_replay_words_per_cycle,1
llr_port,cell_area_um2,6389.06
llr_port,core_area_um2,9331.67
llr_port,die_area_um2,9414.25
llr_port,excepted_endpoints,5044
llr_port,exceptions,30
llr_port,hold_slack_ns,0.006321
llr_port,max_delays_ns,12.28
llr_port,period_ns,1
llr_port,power_mw,10.9537
llr_port,setup_slack_ns,0.002162
llr_port,synth_cells,32120
llr_port,timed_endpoints,44297
llr_port,wire_length_um,232946
llr_slice,bench_replay_tx_words_per_cycle,1
llr_slice,bench_replay_words_per_cycle,1
llr_slice,cell_area_um2,3740.25
llr_slice,core_area_um2,139397
llr_slice,die_area_um2,140058
llr_slice,excepted_endpoints,4754
llr_slice,exceptions,24
llr_slice,hold_slack_ns,0.006414
llr_slice,max_delays_ns,12.28
llr_slice,period_ns,1
llr_slice,power_mw,205.825
llr_slice,setup_slack_ns,0.024186
llr_slice,synth_cells,15415
llr_slice,timed_endpoints,45492
llr_slice,wire_length_um,736128
