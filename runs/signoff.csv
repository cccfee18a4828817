name,figure,value
ifs,bench_block16_cycles,512
ifs,bench_idle_end_ns,14148
ifs,bench_idle_start_ns,11125
ifs,bench_load_end_ns,11124
ifs,bench_load_start_ns,4297
ifs,cell_area_um2,11687.5
ifs,core_area_um2,42551.1
ifs,die_area_um2,44403.6
ifs,excepted_endpoints,192
ifs,exceptions,10
ifs,hold_slack_ns,-0.003677
ifs,max_delays_ns,0.889
ifs,period_ns,0.889
ifs,power_mw,78.4721
ifs,setup_slack_ns,0.00724
ifs,synth_cells,84115
ifs,timed_endpoints,38204
ifs,wire_length_um,589343
