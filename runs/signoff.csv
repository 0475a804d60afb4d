name,figure,value
nbfe,bench_sample_pairs_per_kcycle,263
nbfe,cell_area_um2,1.49537e+06
nbfe,core_area_um2,4.23259e+06
nbfe,die_area_um2,4.45571e+06
nbfe,excepted_endpoints,13500
nbfe,exceptions,14
nbfe,hold_slack_ns,0.039628
nbfe,max_delays_ns,8.138
nbfe,period_ns,8.138
nbfe,power_mw,70.2799
nbfe,setup_slack_ns,0.079979
nbfe,synth_cells,76446
nbfe,timed_endpoints,55866
nbfe,wire_length_um,4.87455e+06
nbfe_b,bench_sample_pairs_per_kcycle,263
nbfe_b,cell_area_um2,1.49652e+06
nbfe_b,core_area_um2,4.23259e+06
nbfe_b,die_area_um2,4.45571e+06
nbfe_b,eco_cells,67
nbfe_b,excepted_endpoints,13500
nbfe_b,exceptions,14
nbfe_b,hold_slack_ns,0.039628
nbfe_b,max_delays_ns,8.138
nbfe_b,period_ns,8.138
nbfe_b,power_mw,70.2811
nbfe_b,setup_slack_ns,0.079979
nbfe_b,synth_cells,76446
nbfe_b,timed_endpoints,55866
nbfe_b,wire_length_um,4.8957e+06
