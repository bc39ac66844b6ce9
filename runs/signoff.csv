name,figure,value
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
