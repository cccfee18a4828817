name,figure,value
ifs,bench_block16_cycles,512
ifs,bench_idle_end_ns,14148
ifs,bench_idle_start_ns,11125
ifs,bench_load_end_ns,11124
ifs,bench_load_start_ns,4297
ifs,cell_area_um2,12417.4
ifs,core_area_um2,36970.2
ifs,die_area_um2,38698.4
ifs,excepted_endpoints,508
ifs,exceptions,10
ifs,hold_slack_ns,0.008058
ifs,max_delays_ns,0.889
ifs,period_ns,0.889
ifs,power_mw,83.0562
ifs,setup_slack_ns,0.046007
ifs,synth_cells,85861
ifs,timed_endpoints,44854
ifs,wire_length_um,542771
