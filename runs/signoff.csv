name,figure,value
lsi,bench_flag_latency_cycles,6
lsi,bench_mcompares_per_s,400
lsi,cell_area_um2,1.12136e+06
lsi,core_area_um2,3.80567e+06
lsi,die_area_um2,3.89076e+06
lsi,excepted_endpoints,1090
lsi,exceptions,13
lsi,hold_slack_ns,-0.213067
lsi,max_delays_ns,7.5
lsi,multicycles,-1
lsi,period_ns,7.5
lsi,power_mw,162.672
lsi,setup_slack_ns,-0.547587
lsi,synth_cells,40372
lsi,timed_endpoints,47714
lsi,wire_length_um,6.09259e+06
