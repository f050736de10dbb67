name,figure,value
ldpcd,bench_cycles_per_iteration,524
ldpcd,bench_cycles_per_position,2121
ldpcd,cell_area_um2,527863
ldpcd,core_area_um2,2.51595e+06
ldpcd,die_area_um2,2.5872e+06
ldpcd,excepted_endpoints,7589
ldpcd,exceptions,9
ldpcd,hold_slack_ns,0.050235
ldpcd,max_delays_ns,7.142
ldpcd,period_ns,7.142
ldpcd,power_mw,68.7041
ldpcd,setup_slack_ns,0.262531
ldpcd,synth_cells,20423
ldpcd,timed_endpoints,24497
ldpcd,wire_length_um,1.70368e+06
ldpcd_150,bench_cycles_per_iteration,524
ldpcd_150,bench_cycles_per_position,2123
ldpcd_150,cell_area_um2,533181
ldpcd_150,core_area_um2,2.51595e+06
ldpcd_150,die_area_um2,2.5872e+06
ldpcd_150,excepted_endpoints,7780
ldpcd_150,exceptions,9
ldpcd_150,hold_slack_ns,0.050281
ldpcd_150,max_delays_ns,6.666
ldpcd_150,period_ns,6.666
ldpcd_150,power_mw,73.4452
ldpcd_150,setup_slack_ns,0.257254
ldpcd_150,synth_cells,20655
ldpcd_150,timed_endpoints,24836
ldpcd_150,wire_length_um,1.60888e+06
ldpcd_saturation,bench_cycles_per_iteration,524
ldpcd_saturation,bench_cycles_per_position,2121
ldpcd_saturation,cell_area_um2,533869
ldpcd_saturation,core_area_um2,2.51595e+06
ldpcd_saturation,die_area_um2,2.5872e+06
ldpcd_saturation,excepted_endpoints,7794
ldpcd_saturation,exceptions,9
ldpcd_saturation,hold_slack_ns,0.050234
ldpcd_saturation,max_delays_ns,7.142
ldpcd_saturation,period_ns,7.142
ldpcd_saturation,power_mw,68.9383
ldpcd_saturation,setup_slack_ns,0.019099
ldpcd_saturation,synth_cells,20655
ldpcd_saturation,timed_endpoints,24843
ldpcd_saturation,wire_length_um,1.77477e+06
