name,figure,value
lsi,bench_flag_latency_cycles,6
lsi,bench_mcompares_per_s,400
lsi,cell_area_um2,1.1276e+06
lsi,core_area_um2,3.83407e+06
lsi,die_area_um2,3.91949e+06
lsi,excepted_endpoints,1086
lsi,exceptions,12
lsi,hold_slack_ns,0.070804
lsi,logic_power_mw,82.3405
lsi,max_delays_ns,7.5
lsi,multicycles,-1
lsi,period_ns,7.5
lsi,power_mw,150.845
lsi,setup_slack_ns,0.042651
lsi,synth_cells,40836
lsi,timed_endpoints,48751
lsi,wire_length_um,6.18805e+06
