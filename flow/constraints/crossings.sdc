# clk and ring_clk are asynchronous. Every crossing is a two-stage synchronizer
# or data held stable while a synchronized request is up, so one clk period
# bounds each path and keeps the bits of a word together.
set_max_delay -ignore_clock_latency 889 -from [get_clocks clk] -to [get_clocks ring_clk]
# the same bound for the request and write data from the ring node
set_max_delay -ignore_clock_latency 889 -from [get_clocks ring_clk] -to [get_clocks clk]
# crossing data is sampled only after synchronization, so hold is not checked
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# likewise towards clk
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
