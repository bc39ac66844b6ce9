name,figure,value
iloilo,bench_cycles_per_symbol,10
iloilo,bench_feedback_latency_cycles,10
iloilo,bench_io_latency_cycles,22
iloilo,cell_area_um2,757202
iloilo,core_area_um2,2.78452e+06
iloilo,die_area_um2,5.9049e+06
iloilo,excepted_endpoints,398
iloilo,exceptions,21
iloilo,hold_slack_ns,0.136362
iloilo,max_delays_ns,40
iloilo,period_ns,9.292
iloilo,power_mw,32.3538
iloilo,setup_slack_ns,1.32486
iloilo,synth_cells,31248
iloilo,timed_endpoints,38442
iloilo,wire_length_um,2.66244e+06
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
