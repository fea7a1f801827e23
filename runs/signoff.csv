name,figure,value
jdc,bench_cycles_per_line,2048
jdc,bench_latency_cycles,36
jdc,bench_peak_from_ns,3629.3
jdc,bench_peak_to_ns,18177.4
jdc,cell_area_um2,11571.8
jdc,core_area_um2,45803.1
jdc,die_area_um2,47321.3
jdc,excepted_endpoints,6616
jdc,exceptions,14
jdc,hold_slack_ns,0.006394
jdc,max_delays_ns,10.8889
jdc,period_ns,0.8889
jdc,power_mw,71.6067
jdc,setup_slack_ns,0.009085
jdc,synth_cells,71804
jdc,timed_endpoints,43860
jdc,wire_length_um,622171
jdc_eco1,bench_cycles_per_line,2048
jdc_eco1,bench_latency_cycles,36
jdc_eco1,bench_peak_from_ns,3629.3
jdc_eco1,bench_peak_to_ns,18177.4
jdc_eco1,cell_area_um2,11691.2
jdc_eco1,core_area_um2,45803.1
jdc_eco1,die_area_um2,47321.3
jdc_eco1,excepted_endpoints,6616
jdc_eco1,exceptions,14
jdc_eco1,hold_slack_ns,0.006407
jdc_eco1,max_delays_ns,10.8889
jdc_eco1,nets_beyond_tie_nets,0
jdc_eco1,period_ns,0.8889
jdc_eco1,power_mw,71.6093
jdc_eco1,setup_slack_ns,0.009085
jdc_eco1,synth_cells,71804
jdc_eco1,timed_endpoints,43860
jdc_eco1,wire_length_um,622925
jdc_eco2,bench_cycles_per_line,2048
jdc_eco2,bench_latency_cycles,36
jdc_eco2,bench_peak_from_ns,3629.3
jdc_eco2,bench_peak_to_ns,18177.4
jdc_eco2,cell_area_um2,11691.2
jdc_eco2,core_area_um2,45803.1
jdc_eco2,die_area_um2,47321.3
jdc_eco2,excepted_endpoints,6616
jdc_eco2,exceptions,14
jdc_eco2,hold_slack_ns,0.006407
jdc_eco2,max_delays_ns,10.8889
jdc_eco2,period_ns,0.8889
jdc_eco2,power_mw,71.6089
jdc_eco2,setup_slack_ns,0.009085
jdc_eco2,synth_cells,71804
jdc_eco2,timed_endpoints,43844
jdc_eco2,wire_length_um,623180
