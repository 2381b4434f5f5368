name,figure,value
lsi,bench_flag_latency_cycles,6
lsi,bench_mcompares_per_s,400
lsi,cell_area_um2,1.12359e+06
lsi,core_area_um2,3.83407e+06
lsi,die_area_um2,3.91949e+06
lsi,excepted_endpoints,1084
lsi,exceptions,12
lsi,hold_slack_ns,0.07471
lsi,logic_power_mw,81.0873
lsi,max_delays_ns,7.5
lsi,multicycles,-1
lsi,period_ns,7.5
lsi,power_mw,149.604
lsi,setup_slack_ns,0.075453
lsi,synth_cells,41168
lsi,timed_endpoints,48890
lsi,wire_length_um,5.96433e+06
lsi_eco2,bench_flag_latency_cycles,6
lsi_eco2,bench_mcompares_per_s,400
lsi_eco2,cell_area_um2,1.12359e+06
lsi_eco2,core_area_um2,3.83407e+06
lsi_eco2,die_area_um2,3.91949e+06
lsi_eco2,excepted_endpoints,1084
lsi_eco2,exceptions,12
lsi_eco2,hold_slack_ns,0.07471
lsi_eco2,logic_power_mw,81.0876
lsi_eco2,max_delays_ns,7.5
lsi_eco2,multicycles,-1
lsi_eco2,period_ns,7.5
lsi_eco2,power_mw,149.604
lsi_eco2,setup_slack_ns,0.075453
lsi_eco2,synth_cells,41138
lsi_eco2,timed_endpoints,48914
lsi_eco2,wire_length_um,5.9641e+06
