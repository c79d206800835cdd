name,figure,value
cre,bench_cycles_per_sample,2
cre,cell_area_um2,1.35594e+06
cre,core_area_um2,3.33133e+06
cre,die_area_um2,3.44755e+06
cre,excepted_endpoints,21848
cre,exceptions,19
cre,hold_slack_ns,0.078718
cre,max_delays_ns,68.695
cre,period_ns,8.695
cre,power_mw,33.6856
cre,setup_slack_ns,0.205694
cre,synth_cells,69641
cre,timed_endpoints,61689
cre,wire_length_um,3.38354e+06
