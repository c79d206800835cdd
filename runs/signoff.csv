name,figure,value
cre,bench_cycles_per_sample,2
cre,cell_area_um2,1.40599e+06
cre,core_area_um2,3.33133e+06
cre,die_area_um2,3.44755e+06
cre,excepted_endpoints,21744
cre,exceptions,19
cre,hold_slack_ns,0.002011
cre,max_delays_ns,68.695
cre,period_ns,8.695
cre,power_mw,38.4255
cre,setup_slack_ns,0.429097
cre,synth_cells,72673
cre,timed_endpoints,61580
cre,wire_length_um,3.23498e+06
