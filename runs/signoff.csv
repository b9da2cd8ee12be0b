name,figure,value
pcc,bench_cycles_per_sample,4
pcc,cell_area_um2,2.43185e+06
pcc,core_area_um2,5.77561e+06
pcc,die_area_um2,6.08671e+06
pcc,excepted_endpoints,40758
pcc,exceptions,14
pcc,hold_slack_ns,0.03074
pcc,max_delays_ns,6.45
pcc,multicycles,2
pcc,period_ns,6.45
pcc,power_mw,233.328
pcc,setup_slack_ns,0.052746
pcc,synth_cells,123196
pcc,timed_endpoints,125728
pcc,wire_length_um,8.90328e+06
pcc4,bench_cycles_per_sample,4
pcc4,cell_area_um2,1.27705e+06
pcc4,core_area_um2,3.72501e+06
pcc4,die_area_um2,3.97167e+06
pcc4,excepted_endpoints,21578
pcc4,exceptions,14
pcc4,hold_slack_ns,0.003644
pcc4,max_delays_ns,6.45
pcc4,multicycles,2
pcc4,period_ns,6.45
pcc4,power_mw,123.452
pcc4,setup_slack_ns,0.091947
pcc4,synth_cells,63724
pcc4,timed_endpoints,67014
pcc4,wire_length_um,5.22433e+06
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
