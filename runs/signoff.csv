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
