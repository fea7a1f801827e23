name,figure,value
jdc,bench_cycles_per_line,2048
jdc,bench_latency_cycles,36
jdc,bench_peak_from_ns,3629.3
jdc,bench_peak_to_ns,18177.4
jdc,cell_area_um2,11556.2
jdc,core_area_um2,45803.1
jdc,die_area_um2,47321.3
jdc,excepted_endpoints,6602
jdc,exceptions,14
jdc,hold_slack_ns,0.007731
jdc,max_delays_ns,10.8889
jdc,period_ns,0.8889
jdc,power_mw,71.6028
jdc,setup_slack_ns,0.006756
jdc,synth_cells,71835
jdc,timed_endpoints,43776
jdc,wire_length_um,626287
