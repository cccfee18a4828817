# jobs and fills
set stream_inputs [get_ports -filter "direction == input" {job_* ref_fill_* src_fill_*}]
set stream_outputs [get_ports -filter "direction == output" {job_* ref_fill_* src_fill_*}]
set_input_delay {*}$clk_outside -max $stream_budget $stream_inputs
set_input_delay {*}$clk_outside -min 0 $stream_inputs
set_output_delay {*}$clk_outside -max $stream_budget $stream_outputs
set_output_delay {*}$clk_outside -min 0 $stream_outputs

# results
set result_inputs [get_ports -filter "direction == input" res_*]
set result_outputs [get_ports -filter "direction == output" res_*]
set_input_delay {*}$clk_outside -max $result_budget $result_inputs
set_input_delay {*}$clk_outside -min 0 $result_inputs
set_output_delay {*}$clk_outside -max $result_budget $result_outputs
set_output_delay {*}$clk_outside -min 0 $result_outputs
