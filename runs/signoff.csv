name,figure,value
vtm_lane,bench_both_dies_waiting_cycles,392
vtm_lane,bench_core_cycles_per_word,2
vtm_lane,bench_core_cycles_per_word_between_readouts,2
vtm_lane,bench_core_cycles_per_word_with_readouts,2.047
vtm_lane,bench_readout_cycles_first_to_last,640
vtm_lane,bench_readout_cycles_from_rise,653
vtm_lane,bench_readout_slots_lost_per_record,128
vtm_lane,cell_area_um2,5644.09
vtm_lane,core_area_um2,6610.86
vtm_lane,die_area_um2,6981.12
vtm_lane,excepted_endpoints,1004
vtm_lane,exceptions,22
vtm_lane,hold_slack_ns,0.009779
vtm_lane,max_delays_ns,22.899
vtm_lane,period_ns,0.709
vtm_lane,power_mw,16.0165
vtm_lane,setup_slack_ns,0.022511
vtm_lane,synth_cells,29131
vtm_lane,timed_endpoints,35966
vtm_lane,wire_length_um,173164
vtm_lane_1410,bench_both_dies_waiting_cycles,392
vtm_lane_1410,bench_core_cycles_per_word,2
vtm_lane_1410,bench_core_cycles_per_word_between_readouts,2
vtm_lane_1410,bench_core_cycles_per_word_with_readouts,2.047
vtm_lane_1410,bench_readout_cycles_first_to_last,640
vtm_lane_1410,bench_readout_cycles_from_rise,653
vtm_lane_1410,bench_readout_slots_lost_per_record,128
vtm_lane_1410,cell_area_um2,5605.63
vtm_lane_1410,core_area_um2,6610.86
vtm_lane_1410,die_area_um2,6981.12
vtm_lane_1410,excepted_endpoints,1006
vtm_lane_1410,exceptions,22
vtm_lane_1410,hold_slack_ns,0.009336
vtm_lane_1410,max_delays_ns,22.9167
vtm_lane_1410,period_ns,0.709
vtm_lane_1410,power_mw,16.0812
vtm_lane_1410,setup_slack_ns,0.045938
vtm_lane_1410,synth_cells,28372
vtm_lane_1410,timed_endpoints,35990
vtm_lane_1410,wire_length_um,177591
vtm_lane_1500,bench_both_dies_waiting_cycles,392
vtm_lane_1500,bench_core_cycles_per_word,2
vtm_lane_1500,bench_core_cycles_per_word_between_readouts,2
vtm_lane_1500,bench_core_cycles_per_word_with_readouts,2.047
vtm_lane_1500,bench_readout_cycles_first_to_last,640
vtm_lane_1500,bench_readout_cycles_from_rise,653
vtm_lane_1500,bench_readout_slots_lost_per_record,128
vtm_lane_1500,cell_area_um2,5605.63
vtm_lane_1500,core_area_um2,6610.86
vtm_lane_1500,die_area_um2,6981.12
vtm_lane_1500,excepted_endpoints,1006
vtm_lane_1500,exceptions,22
vtm_lane_1500,hold_slack_ns,0.009336
vtm_lane_1500,max_delays_ns,22.703
vtm_lane_1500,period_ns,0.666
vtm_lane_1500,power_mw,17.048
vtm_lane_1500,setup_slack_ns,0.02335
vtm_lane_1500,synth_cells,28372
vtm_lane_1500,timed_endpoints,35990
vtm_lane_1500,wire_length_um,177591
vtm_lane_eco,bench_both_dies_waiting_cycles,392
vtm_lane_eco,bench_core_cycles_per_word,2
vtm_lane_eco,bench_core_cycles_per_word_between_readouts,2
vtm_lane_eco,bench_core_cycles_per_word_with_readouts,2.047
vtm_lane_eco,bench_readout_cycles_first_to_last,640
vtm_lane_eco,bench_readout_cycles_from_rise,653
vtm_lane_eco,bench_readout_slots_lost_per_record,128
vtm_lane_eco,cell_area_um2,5644.09
vtm_lane_eco,core_area_um2,6610.86
vtm_lane_eco,die_area_um2,6981.12
vtm_lane_eco,excepted_endpoints,1004
vtm_lane_eco,exceptions,22
vtm_lane_eco,hold_slack_ns,0.009778
vtm_lane_eco,max_delays_ns,22.899
vtm_lane_eco,period_ns,0.709
vtm_lane_eco,power_mw,16.0174
vtm_lane_eco,setup_slack_ns,0.015051
vtm_lane_eco,synth_cells,29023
vtm_lane_eco,timed_endpoints,35970
vtm_lane_eco,wire_length_um,173719
vtm_top,bench_both_dies_waiting_cycles,392
vtm_top,bench_core_cycles_per_word,2
vtm_top,bench_core_cycles_per_word_between_readouts,2
vtm_top,bench_core_cycles_per_word_with_readouts,2.047
vtm_top,bench_readout_cycles_first_to_last,640
vtm_top,bench_readout_cycles_from_rise,653
vtm_top,bench_readout_slots_lost_per_record,128
vtm_top,cell_area_um2,7652.4
vtm_top,core_area_um2,178116
vtm_top,die_area_um2,179086
vtm_top,excepted_endpoints,204
vtm_top,exceptions,20
vtm_top,hold_slack_ns,0.004655
vtm_top,max_delays_ns,27.936
vtm_top,period_ns,0.709
vtm_top,power_mw,567.249
vtm_top,setup_slack_ns,0.014904
vtm_top,synth_cells,30072
vtm_top,timed_endpoints,81504
vtm_top,wire_length_um,1.45802e+06
vtm_top_1410,bench_both_dies_waiting_cycles,392
vtm_top_1410,bench_core_cycles_per_word,2
vtm_top_1410,bench_core_cycles_per_word_between_readouts,2
vtm_top_1410,bench_core_cycles_per_word_with_readouts,2.047
vtm_top_1410,bench_readout_cycles_first_to_last,640
vtm_top_1410,bench_readout_cycles_from_rise,653
vtm_top_1410,bench_readout_slots_lost_per_record,128
vtm_top_1410,cell_area_um2,7746.21
vtm_top_1410,core_area_um2,178116
vtm_top_1410,die_area_um2,179086
vtm_top_1410,excepted_endpoints,206
vtm_top_1410,exceptions,20
vtm_top_1410,hold_slack_ns,0.011976
vtm_top_1410,max_delays_ns,27.936
vtm_top_1410,period_ns,0.709
vtm_top_1410,power_mw,576.306
vtm_top_1410,setup_slack_ns,0.063484
vtm_top_1410,synth_cells,29258
vtm_top_1410,timed_endpoints,81486
vtm_top_1410,wire_length_um,1.47634e+06
vtm_top_1500,bench_both_dies_waiting_cycles,392
vtm_top_1500,bench_core_cycles_per_word,2
vtm_top_1500,bench_core_cycles_per_word_between_readouts,2
vtm_top_1500,bench_core_cycles_per_word_with_readouts,2.047
vtm_top_1500,bench_readout_cycles_first_to_last,640
vtm_top_1500,bench_readout_cycles_from_rise,653
vtm_top_1500,bench_readout_slots_lost_per_record,128
vtm_top_1500,cell_area_um2,7746.21
vtm_top_1500,core_area_um2,178116
vtm_top_1500,die_area_um2,179086
vtm_top_1500,excepted_endpoints,206
vtm_top_1500,exceptions,20
vtm_top_1500,hold_slack_ns,0.011976
vtm_top_1500,max_delays_ns,27.635
vtm_top_1500,period_ns,0.666
vtm_top_1500,power_mw,593.903
vtm_top_1500,setup_slack_ns,0.021784
vtm_top_1500,synth_cells,29258
vtm_top_1500,timed_endpoints,81486
vtm_top_1500,wire_length_um,1.47634e+06
vtm_top_eco,bench_both_dies_waiting_cycles,392
vtm_top_eco,bench_core_cycles_per_word,2
vtm_top_eco,bench_core_cycles_per_word_between_readouts,2
vtm_top_eco,bench_core_cycles_per_word_with_readouts,2.047
vtm_top_eco,bench_readout_cycles_first_to_last,640
vtm_top_eco,bench_readout_cycles_from_rise,653
vtm_top_eco,bench_readout_slots_lost_per_record,128
vtm_top_eco,cell_area_um2,7652.4
vtm_top_eco,core_area_um2,178116
vtm_top_eco,die_area_um2,179086
vtm_top_eco,excepted_endpoints,204
vtm_top_eco,exceptions,20
vtm_top_eco,hold_slack_ns,0.004655
vtm_top_eco,max_delays_ns,27.936
vtm_top_eco,period_ns,0.709
vtm_top_eco,power_mw,567.257
vtm_top_eco,setup_slack_ns,0.014904
vtm_top_eco,synth_cells,30072
vtm_top_eco,timed_endpoints,81504
vtm_top_eco,wire_length_um,1.45802e+06
