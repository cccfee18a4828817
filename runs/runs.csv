run,stage,vert_taps,cells,area_um2,wns_ps,tns_ps,hold_wns_ps,overflow,drc,note
r01,synthesis,2,72240,9132,,,,,,misses 16x16 throughput (1024 cycles)
r01,synthesis,4,84666,10703,,,,,,chosen
r01,synthesis,8,135833,17212,,,,,,over the 100000 cell ceiling; 12 macros
r02,global placement,4,,,-32.1,-123.0,-11.0,,,res_ready to result counter
r03,global placement,4,80599,11234,-99.2,-1545.0,-10.9,,,SRAM read data to segment aligner
r04,global placement,4,81227,11303,-4.5,-9.7,-13.0,,,read_window select to pair_q
