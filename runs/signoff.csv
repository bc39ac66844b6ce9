name,figure,value
iloilo,bench_cycles_per_symbol,10
iloilo,bench_feedback_latency_cycles,10
iloilo,bench_io_latency_cycles,22
iloilo,cell_area_um2,759711
iloilo,core_area_um2,2.78452e+06
iloilo,die_area_um2,5.9049e+06
iloilo,excepted_endpoints,344
iloilo,exceptions,19
iloilo,hold_slack_ns,0.087879
iloilo,max_delays_ns,40
iloilo,period_ns,9.292
iloilo,power_mw,30.7655
iloilo,setup_slack_ns,1.31569
iloilo,synth_cells,31596
iloilo,timed_endpoints,38510
iloilo,wire_length_um,2.73127e+06
training,bench_cycles_per_symbol,10
training,bench_feedback_latency_cycles,10
training,bench_io_latency_cycles,22
training,cell_area_um2,117375
training,core_area_um2,348408
training,die_area_um2,537679
training,excepted_endpoints,0
training,exceptions,5
training,hold_slack_ns,0.104599
training,period_ns,9.292
training,power_mw,2.73265
training,setup_slack_ns,2.00521
training,synth_cells,4393
training,timed_endpoints,6359
training,wire_length_um,301994
