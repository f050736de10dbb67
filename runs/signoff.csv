name,figure,value
ldpcd,bench_cycles_per_iteration,524
ldpcd,bench_cycles_per_position,2121
ldpcd,cell_area_um2,525973
ldpcd,core_area_um2,2.78574e+06
ldpcd,die_area_um2,2.856e+06
ldpcd,excepted_endpoints,3174
ldpcd,exceptions,10
ldpcd,hold_slack_ns,0.05015
ldpcd,max_delays_ns,7.142
ldpcd,period_ns,7.142
ldpcd,power_mw,69.4642
ldpcd,setup_slack_ns,0.218806
ldpcd,synth_cells,20027
ldpcd,timed_endpoints,19944
ldpcd,wire_length_um,1.65872e+06
