name,figure,value
iloilo,bench_cycles_per_symbol,10
iloilo,bench_feedback_latency_cycles,10
iloilo,bench_io_latency_cycles,22
iloilo,cell_area_um2,761052
iloilo,core_area_um2,2.78452e+06
iloilo,die_area_um2,5.9049e+06
iloilo,excepted_endpoints,396
iloilo,exceptions,19
iloilo,hold_slack_ns,0.131338
iloilo,max_delays_ns,40
iloilo,period_ns,9.292
iloilo,power_mw,31.2439
iloilo,setup_slack_ns,1.26953
iloilo,synth_cells,33020
iloilo,timed_endpoints,38546
iloilo,wire_length_um,2.75223e+06
training,bench_cycles_per_symbol,10
training,bench_feedback_latency_cycles,10
training,bench_io_latency_cycles,22
training,cell_area_um2,117423
training,core_area_um2,348408
training,die_area_um2,537679
training,excepted_endpoints,0
training,exceptions,5
training,hold_slack_ns,0.095112
training,period_ns,9.292
training,power_mw,2.77849
training,setup_slack_ns,1.96005
training,synth_cells,4394
training,timed_endpoints,6359
training,wire_length_um,297050
