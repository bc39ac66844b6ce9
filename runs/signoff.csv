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
iloilo-eco1,bench_cycles_per_symbol,10
iloilo-eco1,bench_feedback_latency_cycles,10
iloilo-eco1,bench_io_latency_cycles,22
iloilo-eco1,cell_area_um2,753208
iloilo-eco1,core_area_um2,2.78452e+06
iloilo-eco1,die_area_um2,5.9049e+06
iloilo-eco1,excepted_endpoints,454
iloilo-eco1,exceptions,21
iloilo-eco1,hold_slack_ns,0.101315
iloilo-eco1,max_delays_ns,40
iloilo-eco1,period_ns,9.292
iloilo-eco1,power_mw,46.4933
iloilo-eco1,setup_slack_ns,0.625702
iloilo-eco1,synth_cells,33550
iloilo-eco1,timed_endpoints,38142
iloilo-eco1,wire_length_um,2.74649e+06
iloilo-eco2,bench_cycles_per_symbol,10
iloilo-eco2,bench_feedback_latency_cycles,10
iloilo-eco2,bench_io_latency_cycles,22
iloilo-eco2,cell_area_um2,767219
iloilo-eco2,core_area_um2,2.78452e+06
iloilo-eco2,die_area_um2,5.9049e+06
iloilo-eco2,excepted_endpoints,454
iloilo-eco2,exceptions,21
iloilo-eco2,hold_slack_ns,0.100006
iloilo-eco2,max_delays_ns,40
iloilo-eco2,period_ns,9.292
iloilo-eco2,power_mw,46.4624
iloilo-eco2,setup_slack_ns,0.590779
iloilo-eco2,synth_cells,33550
iloilo-eco2,timed_endpoints,38309
iloilo-eco2,wire_length_um,2.75781e+06
iloilo-eco3,bench_cycles_per_symbol,10
iloilo-eco3,bench_feedback_latency_cycles,10
iloilo-eco3,bench_io_latency_cycles,22
iloilo-eco3,cell_area_um2,767219
iloilo-eco3,core_area_um2,2.78452e+06
iloilo-eco3,die_area_um2,5.9049e+06
iloilo-eco3,excepted_endpoints,454
iloilo-eco3,exceptions,21
iloilo-eco3,hold_slack_ns,0.099747
iloilo-eco3,max_delays_ns,40
iloilo-eco3,period_ns,9.292
iloilo-eco3,power_mw,46.4646
iloilo-eco3,setup_slack_ns,0.619952
iloilo-eco3,synth_cells,33336
iloilo-eco3,timed_endpoints,38309
iloilo-eco3,wire_length_um,2.76252e+06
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
