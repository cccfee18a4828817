# The flow's repair sessions before routing ask for hold margin at the
# inputs, since routing took up to 14 ps of it (run r09). Sign-off reads 0.
set input_hold_margin [expr {[info exists ::ifs_input_hold_margin] ? $::ifs_input_hold_margin : 0}]

# jobs and fills
set stream_inputs [get_ports -filter "direction == input" {job_* ref_fill_* src_fill_*}]
set stream_outputs [get_ports -filter "direction == output" {job_* ref_fill_* src_fill_*}]
set_input_delay {*}$clk_outside -max $stream_budget $stream_inputs
set_input_delay {*}$clk_outside -min [expr {-$input_hold_margin}] $stream_inputs
set_output_delay {*}$clk_outside -max $stream_budget $stream_outputs
set_output_delay {*}$clk_outside -min 0 $stream_outputs

# results
set result_inputs [get_ports -filter "direction == input" res_*]
set result_outputs [get_ports -filter "direction == output" res_*]
set_input_delay {*}$clk_outside -max $result_budget $result_inputs
set_input_delay {*}$clk_outside -min [expr {-$input_hold_margin}] $result_inputs
set_output_delay {*}$clk_outside -max $result_budget $result_outputs
set_output_delay {*}$clk_outside -min 0 $result_outputs
