name,figure,value
cem_slice,bench_ingress_words_per_kcycle,2000
cem_slice,bench_mbist_cycles,20516
cem_slice,cell_area_um2,464140
cem_slice,core_area_um2,1.43126e+06
cem_slice,die_area_um2,1.452e+06
cem_slice,excepted_endpoints,657
cem_slice,exceptions,8
cem_slice,hold_slack_ns,0.043239
cem_slice,max_delays_ns,5.5
cem_slice,period_ns,8
cem_slice,power_mw,21.7066
cem_slice,setup_slack_ns,0.403319
cem_slice,synth_cells,21512
cem_slice,timed_endpoints,33598
cem_slice,wire_length_um,2.20098e+06
