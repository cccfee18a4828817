# chains 30 and 31 hold the ring_clk registers
set ring_chains {30 31}
set clk_scan_in {}
set clk_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set chain 0} {$chain < 32} {incr chain} {
  if {$chain in $ring_chains} {
    lappend ring_scan_in [get_ports "scan_in\[$chain\]"]
    lappend ring_scan_out [get_ports "scan_out\[$chain\]"]
  } else {
    lappend clk_scan_in [get_ports "scan_in\[$chain\]"]
    lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
  }
}

# scan_en and scan_mode are static in either mode and reach every scan flop
# and clock gate, so they have the whole period
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$clk_outside -max $scan_control_budget $scan_controls
set_input_delay {*}$clk_outside -min 0 $scan_controls
set_input_delay {*}$clk_outside -max $scan_budget $clk_scan_in
set_input_delay {*}$clk_outside -min 0 $clk_scan_in
set_output_delay {*}$clk_outside -max $scan_budget $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out
set_input_delay {*}$ring_outside -max $scan_budget $ring_scan_in
set_input_delay {*}$ring_outside -min 0 $ring_scan_in
set_output_delay {*}$ring_outside -max $scan_budget $ring_scan_out
set_output_delay {*}$ring_outside -min 0 $ring_scan_out

# The flow reads no case analysis, so scan_en also reaches the ring_clk
# registers as a clk input. It is static in either sign-off mode, and that
# path is no crossing, so the flow leaves it out.
if {!$hold_test_pins} {
  set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk]
}
