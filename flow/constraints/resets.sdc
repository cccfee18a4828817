set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]

# rst_n and ring_rst_n are asserted asynchronously and each enters two-stage
# synchronizers, so one clk period bounds the path in place of a clocked check.
set_max_delay -ignore_clock_latency 889 -from [get_ports {rst_n ring_rst_n}]
# the synchronizers take the reset edge at any time, so hold is not checked
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
