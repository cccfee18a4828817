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
