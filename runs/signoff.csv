name,figure,value
vtm_lane,bench_core_cycles_per_word,2
vtm_lane,cell_area_um2,5444.64
vtm_lane,core_area_um2,6494
vtm_lane,die_area_um2,6860.16
vtm_lane,excepted_endpoints,1078
vtm_lane,exceptions,22
vtm_lane,hold_slack_ns,0.005817
vtm_lane,max_delays_ns,22.899
vtm_lane,period_ns,0.709
vtm_lane,power_mw,16.8312
vtm_lane,setup_slack_ns,0.013457
vtm_lane,synth_cells,28800
vtm_lane,timed_endpoints,35178
vtm_lane,wire_length_um,168680
vtm_top,bench_core_cycles_per_word,2
vtm_top,cell_area_um2,9734.72
vtm_top,core_area_um2,176313
vtm_top,die_area_um2,177279
vtm_top,excepted_endpoints,214
vtm_top,exceptions,17
vtm_top,hold_slack_ns,-0.009099
vtm_top,max_delays_ns,19.486
vtm_top,period_ns,0.709
vtm_top,power_mw,589.931
vtm_top,setup_slack_ns,0
vtm_top,synth_cells,29136
vtm_top,timed_endpoints,80680
vtm_top,wire_length_um,1.51197e+06
