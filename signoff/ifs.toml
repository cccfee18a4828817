include = "signoff/ifs.limits.toml"
design = "design.json"

[files]
synth = "build/flow/ifs/synth.v"
odb = "build/flow/ifs/final.odb"
gds = "build/flow/ifs/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/ifs.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/ifs.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after synthesis; the RTL ties scan_out to 0"

# job descriptor bits 127:66 are reserved and ignored
[[allow]]
what = "unread_input"
names = ["job_data[66]", "job_data[67]", "job_data[68]", "job_data[69]", "job_data[70]", "job_data[71]", "job_data[72]", "job_data[73]", "job_data[74]", "job_data[75]", "job_data[76]", "job_data[77]", "job_data[78]", "job_data[79]", "job_data[80]", "job_data[81]", "job_data[82]", "job_data[83]", "job_data[84]", "job_data[85]", "job_data[86]", "job_data[87]", "job_data[88]", "job_data[89]", "job_data[90]", "job_data[91]", "job_data[92]", "job_data[93]", "job_data[94]", "job_data[95]", "job_data[96]", "job_data[97]", "job_data[98]", "job_data[99]", "job_data[100]", "job_data[101]", "job_data[102]", "job_data[103]", "job_data[104]", "job_data[105]", "job_data[106]", "job_data[107]", "job_data[108]", "job_data[109]", "job_data[110]", "job_data[111]", "job_data[112]", "job_data[113]", "job_data[114]", "job_data[115]", "job_data[116]", "job_data[117]", "job_data[118]", "job_data[119]", "job_data[120]", "job_data[121]", "job_data[122]", "job_data[123]", "job_data[124]", "job_data[125]", "job_data[126]", "job_data[127]"]
reason = "reserved bits of the job descriptor, which the interface manual says are ignored"

# clock-domain crossings, all in the ring node and the reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_sync_rst.stage"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through a two-stage synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_sync_ring_rst.stage", "u_sync_ring_rst_clk.stage"]
modes = ["func"]
reason = "ring_rst_n is released through a two-stage synchronizer on ring_clk and another on clk, which holds the clk half of the crossing cleared"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.ack"]
reason = "four-phase request and acknowledge between ring_clk and clk, each through two stages"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.hold_read", "u_ring_node.hold_addr", "u_ring_node.hold_data"]
reason = "loaded on ring_clk while the crossing is free and held until the acknowledge returns; clk reads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.read_data"]
to = ["u_ring_node.read_value"]
reason = "written on clk before the acknowledge and held; ring_clk takes it only with the synchronized acknowledge"

# port budgets the specification leaves to the project: scan ports in both
# modes, the streams and the ring at the shift clock, and the clock and reset
# drivers
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.445]
load_ff = 4.0

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]
load_ff = 4.0

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_mode"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "ring_clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "ring_rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "job_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "ref_fill_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "src_fill_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 2.0]
load_ff = 4.0

# hand-off views, committed by make handoff from a checked make views
[[rebuilt]]
committed = "views/ifs.lef"
built = "build/views/ifs.lef"

[[rebuilt]]
committed = "views/ifs_ss.lib"
built = "build/views/ifs_ss.lib"

[[rebuilt]]
committed = "views/ifs_ff.lib"
built = "build/views/ifs_ff.lib"

[[rebuilt]]
committed = "views/ifs_func.sdc"
built = "build/views/ifs_func.sdc"

[[rebuilt]]
committed = "views/ifs_shift.sdc"
built = "build/views/ifs_shift.sdc"
