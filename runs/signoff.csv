name,figure,value
dalry_ssm,bench_measure_end_ns,96584.4
dalry_ssm,bench_measure_start_ns,84299.1
dalry_ssm,bench_slice_gbps,10.271
dalry_ssm,cell_area_um2,5241.76
dalry_ssm,core_area_um2,161925
dalry_ssm,die_area_um2,162450
dalry_ssm,excepted_endpoints,9008
dalry_ssm,exceptions,19
dalry_ssm,hold_slack_ns,0.007511
dalry_ssm,max_delays_ns,12.823
dalry_ssm,period_ns,0.941
dalry_ssm,power_mw,10.0806
dalry_ssm,setup_slack_ns,0.05458
dalry_ssm,synth_cells,16620
dalry_ssm,timed_endpoints,28719
dalry_ssm,wire_length_um,638865
ssm_slice,bench_measure_end_ns,96584.4
ssm_slice,bench_measure_start_ns,84299.1
ssm_slice,bench_slice_gbps,10.271
ssm_slice,cell_area_um2,6853.17
ssm_slice,core_area_um2,17013.1
ssm_slice,die_area_um2,17421.1
ssm_slice,excepted_endpoints,21885
ssm_slice,exceptions,9
ssm_slice,hold_slack_ns,0.007825
ssm_slice,max_delays_ns,10.941
ssm_slice,period_ns,0.941
ssm_slice,power_mw,78.7046
ssm_slice,setup_slack_ns,0.038527
ssm_slice,synth_cells,39413
ssm_slice,timed_endpoints,29618
ssm_slice,wire_length_um,306420
