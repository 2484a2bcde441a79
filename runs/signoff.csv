name,figure,value
bukhara_tre,bench_iteration_cycles,4174
bukhara_tre,cell_area_um2,775631
bukhara_tre,core_area_um2,5.48427e+06
bukhara_tre,die_area_um2,5.61007e+06
bukhara_tre,excepted_endpoints,620
bukhara_tre,exceptions,8
bukhara_tre,hold_slack_ns,0.053754
bukhara_tre,max_delays_ns,11.764
bukhara_tre,period_ns,11.764
bukhara_tre,power_mw,122.603
bukhara_tre,setup_slack_ns,0.012606
bukhara_tre,synth_cells,65589
bukhara_tre,timed_endpoints,42054
bukhara_tre,wire_length_um,2.75999e+06
bukhara_tre_eco1,bench_iteration_cycles,4174
bukhara_tre_eco1,cell_area_um2,775631
bukhara_tre_eco1,core_area_um2,5.48427e+06
bukhara_tre_eco1,die_area_um2,5.61007e+06
bukhara_tre_eco1,excepted_endpoints,624
bukhara_tre_eco1,exceptions,8
bukhara_tre_eco1,hold_slack_ns,0.054155
bukhara_tre_eco1,max_delays_ns,11.764
bukhara_tre_eco1,period_ns,11.764
bukhara_tre_eco1,power_mw,122.621
bukhara_tre_eco1,setup_slack_ns,0.010863
bukhara_tre_eco1,synth_cells,65734
bukhara_tre_eco1,timed_endpoints,42072
bukhara_tre_eco1,wire_length_um,2.76556e+06
