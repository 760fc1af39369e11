name,figure,value
cem_slice,bench_ingress_words_per_kcycle,2000
cem_slice,bench_mbist_cycles,20516
cem_slice,cell_area_um2,519465
cem_slice,core_area_um2,1.4668e+06
cem_slice,die_area_um2,1.48775e+06
cem_slice,excepted_endpoints,657
cem_slice,exceptions,8
cem_slice,hold_slack_ns,0.066922
cem_slice,max_delays_ns,5.5
cem_slice,period_ns,8
cem_slice,power_mw,24.5448
cem_slice,setup_slack_ns,0.281618
cem_slice,synth_cells,25010
cem_slice,timed_endpoints,36004
cem_slice,wire_length_um,2.30583e+06
cem_slice-eco,bench_ingress_words_per_kcycle,2000
cem_slice-eco,bench_mbist_cycles,20516
cem_slice-eco,cell_area_um2,504153
cem_slice-eco,core_area_um2,1.39692e+06
cem_slice-eco,die_area_um2,1.41746e+06
cem_slice-eco,excepted_endpoints,657
cem_slice-eco,exceptions,8
cem_slice-eco,hold_slack_ns,0.055127
cem_slice-eco,max_delays_ns,5.5
cem_slice-eco,period_ns,8
cem_slice-eco,power_mw,24.2709
cem_slice-eco,setup_slack_ns,0.219359
cem_slice-eco,synth_cells,23996
cem_slice-eco,timed_endpoints,35875
cem_slice-eco,wire_length_um,2.21065e+06
cem_top,bench_ingress_words_per_kcycle,2000
cem_top,bench_mbist_cycles,20516
cem_top,cell_area_um2,409425
cem_top,core_area_um2,6.91812e+06
cem_top,die_area_um2,6.91812e+06
cem_top,excepted_endpoints,806
cem_top,exceptions,12
cem_top,hold_slack_ns,0.098969
cem_top,max_delays_ns,8
cem_top,period_ns,8
cem_top,power_mw,124.359
cem_top,setup_slack_ns,0.389723
cem_top,synth_cells,18471
cem_top,timed_endpoints,28690
cem_top,wire_length_um,1.61018e+06
cem_top-eco,bench_ingress_words_per_kcycle,2000
cem_top-eco,bench_mbist_cycles,20516
cem_top-eco,cell_area_um2,407503
cem_top-eco,core_area_um2,6.62851e+06
cem_top-eco,die_area_um2,6.62851e+06
cem_top-eco,excepted_endpoints,802
cem_top-eco,exceptions,12
cem_top-eco,hold_slack_ns,0.094767
cem_top-eco,max_delays_ns,8
cem_top-eco,period_ns,8
cem_top-eco,power_mw,123.05
cem_top-eco,setup_slack_ns,0.309937
cem_top-eco,synth_cells,18433
cem_top-eco,timed_endpoints,28481
cem_top-eco,wire_length_um,1.56983e+06
