name,figure,value
ssm_slice,bench_slice_gbps,10.271
ssm_slice,cell_area_um2,6163.07
ssm_slice,core_area_um2,17013.1
ssm_slice,die_area_um2,17421.1
ssm_slice,excepted_endpoints,19269
ssm_slice,exceptions,9
ssm_slice,hold_slack_ns,0.009962
ssm_slice,max_delays_ns,10.941
ssm_slice,period_ns,0.941
ssm_slice,power_mw,77.1519
ssm_slice,setup_slack_ns,0.056573
ssm_slice,synth_cells,35021
ssm_slice,timed_endpoints,27002
ssm_slice,wire_length_um,289205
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
