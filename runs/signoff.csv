name,figure,value
tiadc_corrector,bench_samples_per_cycle,4
tiadc_corrector,cell_area_um2,8351.91
tiadc_corrector,core_area_um2,21164.5
tiadc_corrector,die_area_um2,22062.6
tiadc_corrector,excepted_endpoints,688
tiadc_corrector,exceptions,28
tiadc_corrector,hold_slack_ns,0.006535
tiadc_corrector,max_delays_ns,2.4414
tiadc_corrector,period_ns,0.8138
tiadc_corrector,power_mw,89.7133
tiadc_corrector,setup_slack_ns,0.033328
tiadc_corrector,synth_cells,46212
tiadc_corrector,timed_endpoints,42778
tiadc_corrector,wire_length_um,324106
tiadc_corrector_eco,bench_samples_per_cycle,4
tiadc_corrector_eco,cell_area_um2,8352.11
tiadc_corrector_eco,core_area_um2,21164.5
tiadc_corrector_eco,die_area_um2,22062.6
tiadc_corrector_eco,excepted_endpoints,692
tiadc_corrector_eco,exceptions,30
tiadc_corrector_eco,hold_slack_ns,0.008917
tiadc_corrector_eco,max_delays_ns,2.4414
tiadc_corrector_eco,period_ns,0.8138
tiadc_corrector_eco,power_mw,89.7402
tiadc_corrector_eco,setup_slack_ns,0.03308
tiadc_corrector_eco,synth_cells,46278
tiadc_corrector_eco,timed_endpoints,42788
tiadc_corrector_eco,wire_length_um,329311
