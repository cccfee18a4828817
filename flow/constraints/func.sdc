create_clock -name clk -period 889 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {$hold_test_pins} {
  # scan shift is off in functional mode
  set_case_analysis 0 [get_ports scan_en]
  # clock gates follow their enables in functional mode
  set_case_analysis 0 [get_ports scan_mode]
}

set stream_budget 355
set result_budget 445
set ring_budget 4500
set scan_budget 445
set scan_control_budget 0
