name,figure,value
vtm_lane,bench_core_cycles_per_word,2
vtm_lane,cell_area_um2,5542.67
vtm_lane,core_area_um2,6610.86
vtm_lane,die_area_um2,6981.12
vtm_lane,excepted_endpoints,1004
vtm_lane,exceptions,22
vtm_lane,hold_slack_ns,0.003305
vtm_lane,max_delays_ns,22.899
vtm_lane,period_ns,0.709
vtm_lane,power_mw,16.6936
vtm_lane,setup_slack_ns,0.033219
vtm_lane,synth_cells,29131
vtm_lane,timed_endpoints,35966
vtm_lane,wire_length_um,171472
vtm_top,bench_core_cycles_per_word,2
vtm_top,cell_area_um2,9893.67
vtm_top,core_area_um2,178116
vtm_top,die_area_um2,179086
vtm_top,excepted_endpoints,182
vtm_top,exceptions,17
vtm_top,hold_slack_ns,0.000835
vtm_top,max_delays_ns,19.486
vtm_top,period_ns,0.709
vtm_top,power_mw,588.437
vtm_top,setup_slack_ns,0
vtm_top,synth_cells,29136
vtm_top,timed_endpoints,80682
vtm_top,wire_length_um,1.52089e+06
