name,figure,value
tlc,bench_cycles_per_sample,64
tlc,bench_latency_div4_cycles,2
tlc,cell_area_um2,13535.5
tlc,core_area_um2,35565.4
tlc,die_area_um2,37309.9
tlc,excepted_endpoints,10576
tlc,exceptions,14
tlc,hold_slack_ns,0.006494
tlc,max_delays_ns,8
tlc,period_ns,1
tlc,power_mw,66.2165
tlc,setup_slack_ns,0.01768
tlc,synth_cells,93037
tlc,timed_endpoints,40893
tlc,wire_length_um,474329
