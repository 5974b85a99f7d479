name,figure,value
cep_top,bench_cycles_per_event,2
cep_top,bench_latency_cycles,9
cep_top,bench_window_end_ns,4006.57
cep_top,bench_window_start_ns,990.857
cep_top,cell_area_um2,10248.5
cep_top,core_area_um2,32251.4
cep_top,die_area_um2,33843.8
cep_top,excepted_endpoints,2
cep_top,exceptions,8
cep_top,hold_slack_ns,0.005126
cep_top,multicycles,3
cep_top,period_ns,0.943
cep_top,power_mw,25.3076
cep_top,setup_slack_ns,0.022717
cep_top,synth_cells,50969
cep_top,timed_endpoints,62680
cep_top,wire_length_um,500479
cep_top_1200,bench_cycles_per_event,2
cep_top_1200,bench_latency_cycles,9
cep_top_1200,bench_window_end_ns,3534.96
cep_top_1200,bench_window_start_ns,874.225
cep_top_1200,cell_area_um2,10383.1
cep_top_1200,core_area_um2,32251.4
cep_top_1200,die_area_um2,33843.8
cep_top_1200,excepted_endpoints,2
cep_top_1200,exceptions,8
cep_top_1200,hold_slack_ns,0.005008
cep_top_1200,multicycles,3
cep_top_1200,period_ns,0.833
cep_top_1200,power_mw,29.3313
cep_top_1200,setup_slack_ns,0.002031
cep_top_1200,synth_cells,51460
cep_top_1200,timed_endpoints,62680
cep_top_1200,wire_length_um,517065
