name,figure,value
nbfe,bench_sample_pairs_per_kcycle,263
nbfe,cell_area_um2,1.52854e+06
nbfe,core_area_um2,4.23098e+06
nbfe,die_area_um2,4.45405e+06
nbfe,excepted_endpoints,13468
nbfe,exceptions,14
nbfe,hold_slack_ns,0.00116
nbfe,max_delays_ns,8.51
nbfe,period_ns,8.51
nbfe,power_mw,107.015
nbfe,setup_slack_ns,-5.41849
nbfe,synth_cells,83264
nbfe,timed_endpoints,53510
nbfe,wire_length_um,4.72189e+06
