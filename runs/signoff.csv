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
tiadc_corrector_20,bench_samples_per_cycle,4
tiadc_corrector_20,cell_area_um2,8215.84
tiadc_corrector_20,core_area_um2,21164.5
tiadc_corrector_20,die_area_um2,22062.6
tiadc_corrector_20,excepted_endpoints,716
tiadc_corrector_20,exceptions,34
tiadc_corrector_20,hold_slack_ns,0.003786
tiadc_corrector_20,max_delays_ns,2.4414
tiadc_corrector_20,period_ns,0.8138
tiadc_corrector_20,power_mw,89.4307
tiadc_corrector_20,setup_slack_ns,0.029107
tiadc_corrector_20,synth_cells,46274
tiadc_corrector_20,timed_endpoints,43000
tiadc_corrector_20,wire_length_um,320973
tiadc_corrector_21,bench_samples_per_cycle,4
tiadc_corrector_21,cell_area_um2,8215.73
tiadc_corrector_21,core_area_um2,21164.5
tiadc_corrector_21,die_area_um2,22062.6
tiadc_corrector_21,excepted_endpoints,716
tiadc_corrector_21,exceptions,34
tiadc_corrector_21,hold_slack_ns,0.003786
tiadc_corrector_21,max_delays_ns,2.4414
tiadc_corrector_21,period_ns,0.8138
tiadc_corrector_21,power_mw,89.4306
tiadc_corrector_21,setup_slack_ns,0.029107
tiadc_corrector_21,synth_cells,44799
tiadc_corrector_21,timed_endpoints,43000
tiadc_corrector_21,wire_length_um,320970
tiadc_corrector_22,bench_samples_per_cycle,4
tiadc_corrector_22,cell_area_um2,8190.64
tiadc_corrector_22,core_area_um2,21164.5
tiadc_corrector_22,die_area_um2,22062.6
tiadc_corrector_22,excepted_endpoints,716
tiadc_corrector_22,exceptions,38
tiadc_corrector_22,hold_slack_ns,0.005171
tiadc_corrector_22,max_delays_ns,2.4414
tiadc_corrector_22,period_ns,0.8138
tiadc_corrector_22,power_mw,89.5416
tiadc_corrector_22,setup_slack_ns,0.027507
tiadc_corrector_22,synth_cells,46090
tiadc_corrector_22,timed_endpoints,43094
tiadc_corrector_22,wire_length_um,328154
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
tiadc_corrector_eco12,bench_samples_per_cycle,4
tiadc_corrector_eco12,cell_area_um2,8474.23
tiadc_corrector_eco12,core_area_um2,21164.5
tiadc_corrector_eco12,die_area_um2,22062.6
tiadc_corrector_eco12,excepted_endpoints,716
tiadc_corrector_eco12,exceptions,34
tiadc_corrector_eco12,hold_slack_ns,0.007503
tiadc_corrector_eco12,max_delays_ns,2.4414
tiadc_corrector_eco12,period_ns,0.8138
tiadc_corrector_eco12,power_mw,90.4514
tiadc_corrector_eco12,setup_slack_ns,0.03299
tiadc_corrector_eco12,synth_cells,46274
tiadc_corrector_eco12,timed_endpoints,43000
tiadc_corrector_eco12,wire_length_um,363399
