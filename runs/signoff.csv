name,figure,value
pcc,bench_cycles_per_sample,4
pcc,cell_area_um2,2.42996e+06
pcc,core_area_um2,5.77561e+06
pcc,die_area_um2,6.08671e+06
pcc,excepted_endpoints,41041
pcc,exceptions,13
pcc,hold_slack_ns,0.075108
pcc,max_delays_ns,6.45
pcc,multicycles,2
pcc,period_ns,6.45
pcc,power_mw,228.633
pcc,setup_slack_ns,0.018315
pcc,synth_cells,121822
pcc,timed_endpoints,125387
pcc,wire_length_um,8.83911e+06
pcc4,bench_cycles_per_sample,4
pcc4,cell_area_um2,1.28282e+06
pcc4,core_area_um2,3.72501e+06
pcc4,die_area_um2,3.97167e+06
pcc4,excepted_endpoints,21863
pcc4,exceptions,13
pcc4,hold_slack_ns,0.054504
pcc4,max_delays_ns,6.45
pcc4,multicycles,2
pcc4,period_ns,6.45
pcc4,power_mw,123.475
pcc4,setup_slack_ns,0.121261
pcc4,synth_cells,62949
pcc4,timed_endpoints,67035
pcc4,wire_length_um,5.12241e+06
pcc_eco1,bench_cycles_per_sample,4
pcc_eco1,cell_area_um2,2.4307e+06
pcc_eco1,core_area_um2,5.77561e+06
pcc_eco1,die_area_um2,6.08671e+06
pcc_eco1,excepted_endpoints,41043
pcc_eco1,exceptions,13
pcc_eco1,hold_slack_ns,0.075227
pcc_eco1,max_delays_ns,6.45
pcc_eco1,multicycles,2
pcc_eco1,period_ns,6.45
pcc_eco1,power_mw,228.674
pcc_eco1,setup_slack_ns,0.017825
pcc_eco1,synth_cells,121794
pcc_eco1,timed_endpoints,125393
pcc_eco1,wire_length_um,8.85914e+06
