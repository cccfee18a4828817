create_clock -name clk -period 5000 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# every scan flop takes its scan input while shifting
set_case_analysis 1 [get_ports scan_en]
# test mode holds every clock gate open while shifting
set_case_analysis 1 [get_ports scan_mode]

set stream_budget 355
set result_budget 445
set ring_budget 2000
set scan_budget 2000
set scan_control_budget 0
