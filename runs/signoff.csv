name,figure,value
iloilo,bench_cycles_per_symbol,10
iloilo,bench_feedback_latency_cycles,10
iloilo,bench_io_latency_cycles,22
iloilo,cell_area_um2,760150
iloilo,core_area_um2,2.78452e+06
iloilo,die_area_um2,5.9049e+06
iloilo,excepted_endpoints,469
iloilo,exceptions,21
iloilo,hold_slack_ns,0.030788
iloilo,max_delays_ns,9
iloilo,period_ns,9.292
iloilo,power_mw,47.7444
iloilo,setup_slack_ns,1.49276
iloilo,synth_cells,33317
iloilo,timed_endpoints,37986
iloilo,wire_length_um,2.68905e+06
training,bench_cycles_per_symbol,10
training,bench_feedback_latency_cycles,10
training,bench_io_latency_cycles,22
training,cell_area_um2,121106
training,core_area_um2,348408
training,die_area_um2,537679
training,excepted_endpoints,0
training,exceptions,5
training,hold_slack_ns,0.081787
training,period_ns,9.292
training,power_mw,7.82359
training,setup_slack_ns,1.85984
training,synth_cells,4919
training,timed_endpoints,6275
training,wire_length_um,287255
