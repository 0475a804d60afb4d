name,figure,value
nbfe,bench_sample_pairs_per_kcycle,263
nbfe,cell_area_um2,1.43416e+06
nbfe,core_area_um2,4.23259e+06
nbfe,die_area_um2,4.45571e+06
nbfe,excepted_endpoints,13468
nbfe,exceptions,14
nbfe,hold_slack_ns,0.053457
nbfe,max_delays_ns,8.51
nbfe,period_ns,8.51
nbfe,power_mw,66.5054
nbfe,setup_slack_ns,0.423983
nbfe,synth_cells,74863
nbfe,timed_endpoints,53676
nbfe,wire_length_um,4.7032e+06
nbfe_b,bench_sample_pairs_per_kcycle,263
nbfe_b,cell_area_um2,1.43549e+06
nbfe_b,core_area_um2,4.23259e+06
nbfe_b,die_area_um2,4.45571e+06
nbfe_b,eco_cells,71
nbfe_b,excepted_endpoints,13468
nbfe_b,exceptions,14
nbfe_b,hold_slack_ns,0.053457
nbfe_b,max_delays_ns,8.51
nbfe_b,period_ns,8.51
nbfe_b,power_mw,66.5081
nbfe_b,setup_slack_ns,0.423983
nbfe_b,synth_cells,74863
nbfe_b,timed_endpoints,53676
nbfe_b,wire_length_um,4.72454e+06
