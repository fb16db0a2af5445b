name,figure,value
llr_port,bench_replay_tx_words_per_cycle,1
llr_port,bench_replay_words_per_cycle,1
llr_port,cell_area_um2,6320.31
llr_port,core_area_um2,9331.67
llr_port,die_area_um2,9414.25
llr_port,excepted_endpoints,4944
llr_port,exceptions,30
llr_port,hold_slack_ns,0.008958
llr_port,max_delays_ns,12.28
llr_port,period_ns,1
llr_port,power_mw,11.7142
llr_port,setup_slack_ns,0.011783
llr_port,synth_cells,31673
llr_port,timed_endpoints,44139
llr_port,wire_length_um,226999
llr_slice,bench_replay_tx_words_per_cycle,1
llr_slice,bench_replay_words_per_cycle,1
llr_slice,cell_area_um2,3988.01
llr_slice,core_area_um2,146003
llr_slice,die_area_um2,146664
llr_slice,excepted_endpoints,4660
llr_slice,exceptions,24
llr_slice,hold_slack_ns,-0.012503
llr_slice,max_delays_ns,12.28
llr_slice,period_ns,1
llr_slice,power_mw,216.062
llr_slice,setup_slack_ns,0.005232
llr_slice,synth_cells,15415
llr_slice,timed_endpoints,45398
llr_slice,wire_length_um,740835
