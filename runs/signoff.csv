name,figure,value
jdc,bench_cycles_per_line,2048
jdc,bench_latency_cycles,36
jdc,bench_peak_from_ns,3629.3
jdc,bench_peak_to_ns,18177.4
jdc,cell_area_um2,11641.8
jdc,core_area_um2,45803.1
jdc,die_area_um2,47321.3
jdc,excepted_endpoints,6644
jdc,exceptions,14
jdc,hold_slack_ns,0.005575
jdc,max_delays_ns,10.8889
jdc,period_ns,0.8889
jdc,power_mw,72.1187
jdc,setup_slack_ns,0.009875
jdc,synth_cells,71804
jdc,timed_endpoints,43888
jdc,wire_length_um,629240
jdc_1250,bench_cycles_per_line,2048
jdc_1250,bench_latency_cycles,39
jdc_1250,bench_peak_from_ns,3514.4
jdc_1250,bench_peak_to_ns,16620.8
jdc_1250,cell_area_um2,11556.5
jdc_1250,core_area_um2,45803.1
jdc_1250,die_area_um2,47321.3
jdc_1250,excepted_endpoints,6738
jdc_1250,exceptions,14
jdc_1250,hold_slack_ns,0.006712
jdc_1250,max_delays_ns,10.8
jdc_1250,period_ns,0.8
jdc_1250,power_mw,79.2892
jdc_1250,setup_slack_ns,-0.00531
jdc_1250,synth_cells,67132
jdc_1250,timed_endpoints,48587
jdc_1250,wire_length_um,642063
jdc_eco1,bench_cycles_per_line,2048
jdc_eco1,bench_latency_cycles,36
jdc_eco1,bench_peak_from_ns,3629.3
jdc_eco1,bench_peak_to_ns,18177.4
jdc_eco1,cell_area_um2,11757.2
jdc_eco1,core_area_um2,45803.1
jdc_eco1,die_area_um2,47321.3
jdc_eco1,excepted_endpoints,6644
jdc_eco1,exceptions,14
jdc_eco1,hold_slack_ns,0.005574
jdc_eco1,max_delays_ns,10.8889
jdc_eco1,nets_beyond_tie_nets,0
jdc_eco1,period_ns,0.8889
jdc_eco1,power_mw,72.1211
jdc_eco1,setup_slack_ns,0.009868
jdc_eco1,synth_cells,71804
jdc_eco1,timed_endpoints,43888
jdc_eco1,wire_length_um,629970
jdc_eco2,bench_cycles_per_line,2048
jdc_eco2,bench_latency_cycles,36
jdc_eco2,bench_peak_from_ns,3629.3
jdc_eco2,bench_peak_to_ns,18177.4
jdc_eco2,cell_area_um2,11757.2
jdc_eco2,core_area_um2,45803.1
jdc_eco2,die_area_um2,47321.3
jdc_eco2,excepted_endpoints,6644
jdc_eco2,exceptions,14
jdc_eco2,hold_slack_ns,0.001442
jdc_eco2,max_delays_ns,10.8889
jdc_eco2,period_ns,0.8889
jdc_eco2,power_mw,72.1191
jdc_eco2,setup_slack_ns,0.009868
jdc_eco2,synth_cells,71804
jdc_eco2,timed_endpoints,43872
jdc_eco2,wire_length_um,630348
