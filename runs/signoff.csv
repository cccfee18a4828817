name,figure,value
ifs,bench_block16_cycles,512
ifs,bench_idle_end_ns,14148
ifs,bench_idle_start_ns,11125
ifs,bench_load_end_ns,11124
ifs,bench_load_start_ns,4297
ifs,cell_area_um2,11709.9
ifs,core_area_um2,42692.1
ifs,die_area_um2,44547.6
ifs,excepted_endpoints,192
ifs,exceptions,10
ifs,hold_slack_ns,-0.006026
ifs,max_delays_ns,0.889
ifs,period_ns,0.889
ifs,power_mw,78.0388
ifs,setup_slack_ns,-0.034649
ifs,synth_cells,84868
ifs,timed_endpoints,38460
ifs,wire_length_um,611390
