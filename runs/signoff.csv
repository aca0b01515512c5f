name,figure,value
dalry_ssm,bench_measure_end_ns,95744.1
dalry_ssm,bench_measure_start_ns,83459.1
dalry_ssm,bench_slice_gbps,10.271
dalry_ssm,cell_area_um2,5391.93
dalry_ssm,core_area_um2,161925
dalry_ssm,die_area_um2,162450
dalry_ssm,excepted_endpoints,10056
dalry_ssm,exceptions,19
dalry_ssm,hold_slack_ns,0.008576
dalry_ssm,max_delays_ns,12.823
dalry_ssm,period_ns,0.941
dalry_ssm,power_mw,498.368
dalry_ssm,setup_slack_ns,0.038414
dalry_ssm,synth_cells,16482
dalry_ssm,timed_endpoints,28719
dalry_ssm,wire_length_um,641549
dalry_ssm_eco,bench_measure_end_ns,95744.1
dalry_ssm_eco,bench_measure_start_ns,83459.1
dalry_ssm_eco,bench_slice_gbps,10.271
dalry_ssm_eco,cell_area_um2,5449.01
dalry_ssm_eco,core_area_um2,161925
dalry_ssm_eco,die_area_um2,162450
dalry_ssm_eco,excepted_endpoints,10056
dalry_ssm_eco,exceptions,19
dalry_ssm_eco,hold_slack_ns,0.003209
dalry_ssm_eco,max_delays_ns,12.823
dalry_ssm_eco,period_ns,0.941
dalry_ssm_eco,power_mw,499.135
dalry_ssm_eco,setup_slack_ns,0.04162
dalry_ssm_eco,synth_cells,16482
dalry_ssm_eco,timed_endpoints,28719
dalry_ssm_eco,wire_length_um,643456
ssm_slice,bench_measure_end_ns,95744.1
ssm_slice,bench_measure_start_ns,83459.1
ssm_slice,bench_slice_gbps,10.271
ssm_slice,cell_area_um2,8038.51
ssm_slice,core_area_um2,17013.1
ssm_slice,die_area_um2,17421.1
ssm_slice,excepted_endpoints,25747
ssm_slice,exceptions,9
ssm_slice,hold_slack_ns,0.008695
ssm_slice,max_delays_ns,10.941
ssm_slice,period_ns,0.941
ssm_slice,power_mw,81.2965
ssm_slice,setup_slack_ns,0.052612
ssm_slice,synth_cells,46482
ssm_slice,timed_endpoints,33860
ssm_slice,wire_length_um,340026
ssm_slice_eco,bench_measure_end_ns,95744.1
ssm_slice_eco,bench_measure_start_ns,83459.1
ssm_slice_eco,bench_slice_gbps,10.271
ssm_slice_eco,cell_area_um2,8144.36
ssm_slice_eco,core_area_um2,17013.1
ssm_slice_eco,die_area_um2,17421.1
ssm_slice_eco,excepted_endpoints,25747
ssm_slice_eco,exceptions,9
ssm_slice_eco,hold_slack_ns,0.008986
ssm_slice_eco,max_delays_ns,10.941
ssm_slice_eco,period_ns,0.941
ssm_slice_eco,power_mw,81.3681
ssm_slice_eco,setup_slack_ns,0.044543
ssm_slice_eco,synth_cells,46482
ssm_slice_eco,timed_endpoints,33860
ssm_slice_eco,wire_length_um,343047
