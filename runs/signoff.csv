name,figure,value
tlc,bench_cycles_per_sample,64
tlc,bench_latency_div4_cycles,2
tlc,cell_area_um2,13315
tlc,core_area_um2,35565.4
tlc,die_area_um2,37309.9
tlc,excepted_endpoints,10582
tlc,exceptions,14
tlc,hold_slack_ns,0.00565
tlc,max_delays_ns,8
tlc,period_ns,1
tlc,power_mw,44.344
tlc,setup_slack_ns,0.007178
tlc,synth_cells,93312
tlc,timed_endpoints,40925
tlc,wire_length_um,475902
tlc-clear_sets,bench_cycles_per_sample,64
tlc-clear_sets,bench_latency_div4_cycles,2
tlc-clear_sets,cell_area_um2,13545.6
tlc-clear_sets,core_area_um2,35565.4
tlc-clear_sets,die_area_um2,37309.9
tlc-clear_sets,excepted_endpoints,10586
tlc-clear_sets,exceptions,14
tlc-clear_sets,hold_slack_ns,0.00643
tlc-clear_sets,max_delays_ns,8
tlc-clear_sets,period_ns,1
tlc-clear_sets,power_mw,66.2312
tlc-clear_sets,setup_slack_ns,0.017403
tlc-clear_sets,synth_cells,93159
tlc-clear_sets,timed_endpoints,40907
tlc-clear_sets,wire_length_um,477823
