name,figure,value
bukhara_tre,bench_iteration_cycles,4174
bukhara_tre,cell_area_um2,762955
bukhara_tre,core_area_um2,5.48427e+06
bukhara_tre,die_area_um2,5.61007e+06
bukhara_tre,excepted_endpoints,620
bukhara_tre,exceptions,8
bukhara_tre,hold_slack_ns,0.050625
bukhara_tre,max_delays_ns,11.764
bukhara_tre,period_ns,11.764
bukhara_tre,power_mw,122.584
bukhara_tre,setup_slack_ns,0.057047
bukhara_tre,synth_cells,65589
bukhara_tre,timed_endpoints,42054
bukhara_tre,wire_length_um,2.73934e+06
