name,figure,value
cep_top,bench_cycles_per_event,2
cep_top,bench_latency_cycles,9
cep_top,bench_window_end_ns,4006.57
cep_top,bench_window_start_ns,990.857
cep_top,cell_area_um2,10382.9
cep_top,core_area_um2,32251.4
cep_top,die_area_um2,33843.8
cep_top,excepted_endpoints,0
cep_top,exceptions,6
cep_top,hold_slack_ns,0.004441
cep_top,period_ns,0.943
cep_top,power_mw,28.5471
cep_top,setup_slack_ns,0.077659
cep_top,synth_cells,51127
cep_top,timed_endpoints,64644
cep_top,wire_length_um,490752
cep_top_1_2,bench_cycles_per_event,2
cep_top_1_2,bench_latency_cycles,9
cep_top_1_2,bench_window_end_ns,4006.57
cep_top_1_2,bench_window_start_ns,990.857
cep_top_1_2,cell_area_um2,10382.9
cep_top_1_2,core_area_um2,32251.4
cep_top_1_2,die_area_um2,33843.8
cep_top_1_2,excepted_endpoints,0
cep_top_1_2,exceptions,6
cep_top_1_2,hold_slack_ns,0.003893
cep_top_1_2,period_ns,0.943
cep_top_1_2,power_mw,28.5539
cep_top_1_2,setup_slack_ns,0.077659
cep_top_1_2,synth_cells,50853
cep_top_1_2,timed_endpoints,64648
cep_top_1_2,wire_length_um,491100
