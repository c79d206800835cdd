name,figure,value
cre,bench_cycles_per_sample,2
cre,cell_area_um2,1.3756e+06
cre,core_area_um2,3.33133e+06
cre,die_area_um2,3.44755e+06
cre,excepted_endpoints,22166
cre,exceptions,19
cre,hold_slack_ns,0.078711
cre,max_delays_ns,68.695
cre,period_ns,8.695
cre,power_mw,33.0886
cre,setup_slack_ns,0.570814
cre,synth_cells,70697
cre,timed_endpoints,62652
cre,wire_length_um,3.34439e+06
