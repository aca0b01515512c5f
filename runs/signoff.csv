name,figure,value
dalry_ssm,bench_measure_end_ns,95744.1
dalry_ssm,bench_measure_start_ns,83459.1
dalry_ssm,bench_slice_gbps,10.265
dalry_ssm,cell_area_um2,5364.62
dalry_ssm,core_area_um2,161925
dalry_ssm,die_area_um2,162450
dalry_ssm,excepted_endpoints,10056
dalry_ssm,exceptions,19
dalry_ssm,hold_slack_ns,0.006757
dalry_ssm,max_delays_ns,12.823
dalry_ssm,period_ns,0.941
dalry_ssm,power_mw,497
dalry_ssm,setup_slack_ns,0.026585
dalry_ssm,synth_cells,16482
dalry_ssm,timed_endpoints,28719
dalry_ssm,wire_length_um,641814
dalry_ssm_eco,bench_measure_end_ns,95744.1
dalry_ssm_eco,bench_measure_start_ns,83459.1
dalry_ssm_eco,bench_slice_gbps,10.265
dalry_ssm_eco,cell_area_um2,5316.22
dalry_ssm_eco,core_area_um2,161925
dalry_ssm_eco,die_area_um2,162450
dalry_ssm_eco,excepted_endpoints,10056
dalry_ssm_eco,exceptions,19
dalry_ssm_eco,hold_slack_ns,0.002621
dalry_ssm_eco,max_delays_ns,12.823
dalry_ssm_eco,period_ns,0.941
dalry_ssm_eco,power_mw,498.812
dalry_ssm_eco,setup_slack_ns,0.037897
dalry_ssm_eco,synth_cells,16482
dalry_ssm_eco,timed_endpoints,28719
dalry_ssm_eco,wire_length_um,647983
ssm_slice,bench_measure_end_ns,95744.1
ssm_slice,bench_measure_start_ns,83459.1
ssm_slice,bench_slice_gbps,10.265
ssm_slice,cell_area_um2,7945.11
ssm_slice,core_area_um2,17013.1
ssm_slice,die_area_um2,17421.1
ssm_slice,excepted_endpoints,25747
ssm_slice,exceptions,9
ssm_slice,hold_slack_ns,0.009547
ssm_slice,max_delays_ns,10.941
ssm_slice,period_ns,0.941
ssm_slice,power_mw,81.1279
ssm_slice,setup_slack_ns,0.039273
ssm_slice,synth_cells,45524
ssm_slice,timed_endpoints,33860
ssm_slice,wire_length_um,330768
ssm_slice_eco,bench_measure_end_ns,95744.1
ssm_slice_eco,bench_measure_start_ns,83459.1
ssm_slice_eco,bench_slice_gbps,10.265
ssm_slice_eco,cell_area_um2,8083.27
ssm_slice_eco,core_area_um2,17013.1
ssm_slice_eco,die_area_um2,17421.1
ssm_slice_eco,excepted_endpoints,25747
ssm_slice_eco,exceptions,9
ssm_slice_eco,hold_slack_ns,0.008362
ssm_slice_eco,max_delays_ns,10.941
ssm_slice_eco,period_ns,0.941
ssm_slice_eco,power_mw,81.2108
ssm_slice_eco,setup_slack_ns,0.029319
ssm_slice_eco,synth_cells,45524
ssm_slice_eco,timed_endpoints,33860
ssm_slice_eco,wire_length_um,334163
