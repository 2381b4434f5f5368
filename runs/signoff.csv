name,figure,value
lsi,bench_flag_latency_cycles,6
lsi,bench_mcompares_per_s,400
lsi,cell_area_um2,1.16156e+06
lsi,core_area_um2,3.80567e+06
lsi,die_area_um2,3.89076e+06
lsi,excepted_endpoints,1084
lsi,exceptions,13
lsi,hold_slack_ns,-0.19416
lsi,max_delays_ns,7.5
lsi,multicycles,-1
lsi,period_ns,7.5
lsi,power_mw,160.879
lsi,setup_slack_ns,-1.03236
lsi,synth_cells,40135
lsi,timed_endpoints,48569
lsi,wire_length_um,6.0216e+06
