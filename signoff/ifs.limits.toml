kind = "block"
kit = "asap7"

# ceiling; the estimate of about 50,000 placed cells came to 84,666 at the
# first synthesis with four vertical taps
cells = 100000

[limits]
ir_drop_pct = 3.0

# signals on M1 to M7, M8 and M9 for power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# assumed macro power
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_128x64 = 2.0

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 200 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# west streams
[[timing.port]]
name = "job_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "ref_fill_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "src_fill_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# east results
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# north ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.5]
load_ff = 4.0

# sustained 16x16 throughput from the workload run
[[goal]]
figure = "bench_block16_cycles"
max = 600

# outline at 54% utilization, standard cells and macros over the core at the
# floorplan: (10,703 um2 synthesized + 9,269.6 um2 of macros) / 0.54 =
# 36,986 um2 of core, 1.6:1, about 248.8 x 155.5 um with a 2.16 um margin
[[goal]]
figure = "die_area_um2"
max = 38800
