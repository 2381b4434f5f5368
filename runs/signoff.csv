name,figure,value
lsi,bench_flag_latency_cycles,6
lsi,bench_mcompares_per_s,400
lsi,cell_area_um2,1.12513e+06
lsi,core_area_um2,3.83407e+06
lsi,die_area_um2,3.91949e+06
lsi,excepted_endpoints,1084
lsi,exceptions,12
lsi,hold_slack_ns,0.069512
lsi,logic_power_mw,81.7561
lsi,max_delays_ns,7.5
lsi,multicycles,-1
lsi,period_ns,7.5
lsi,power_mw,150.273
lsi,setup_slack_ns,0.084197
lsi,synth_cells,41115
lsi,timed_endpoints,48758
lsi,wire_length_um,6.04899e+06
