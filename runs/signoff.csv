name,figure,value
lsi,bench_flag_latency_cycles,6
lsi,bench_mcompares_per_s,400
lsi,cell_area_um2,1.12374e+06
lsi,core_area_um2,3.83407e+06
lsi,die_area_um2,3.91949e+06
lsi,excepted_endpoints,1088
lsi,exceptions,13
lsi,hold_slack_ns,0.063205
lsi,max_delays_ns,7.5
lsi,multicycles,-1
lsi,period_ns,7.5
lsi,power_mw,156.454
lsi,setup_slack_ns,0.118844
lsi,synth_cells,41027
lsi,timed_endpoints,48737
lsi,wire_length_um,5.93928e+06
lsi_eco1,bench_flag_latency_cycles,6
lsi_eco1,bench_mcompares_per_s,400
lsi_eco1,cell_area_um2,1.12399e+06
lsi_eco1,core_area_um2,3.83407e+06
lsi_eco1,die_area_um2,3.91949e+06
lsi_eco1,excepted_endpoints,1086
lsi_eco1,exceptions,12
lsi_eco1,hold_slack_ns,0.063205
lsi_eco1,max_delays_ns,7.5
lsi_eco1,multicycles,-1
lsi_eco1,period_ns,7.5
lsi_eco1,power_mw,156.036
lsi_eco1,setup_slack_ns,0.12978
lsi_eco1,synth_cells,41055
lsi_eco1,timed_endpoints,48749
lsi_eco1,wire_length_um,5.94287e+06
