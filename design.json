{
  "top": "ifs",
  "files": [
    "rtl/ifs_sync.sv",
    "rtl/ifs_clock_gate.sv",
    "rtl/ifs_sram_256x128.sv",
    "rtl/ifs_sram_128x64_2p.sv",
    "rtl/ifs_transpose_buffer.sv",
    "rtl/ifs_fill.sv",
    "rtl/ifs_reference_read.sv",
    "rtl/ifs_source_select.sv",
    "rtl/ifs_lane_control.sv",
    "rtl/ifs_horizontal_lane.sv",
    "rtl/ifs_vertical_engine.sv",
    "rtl/ifs_satd.sv",
    "rtl/ifs_decision.sv",
    "rtl/ifs_result_queue.sv",
    "rtl/ifs_ring_node.sv",
    "rtl/ifs_sequencer.sv",
    "rtl/ifs.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ifs_tb",
    "files": ["tb/ifs_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reuse",
      "+test=backpressure",
      "+test=ring",
      "+test=fills",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=resets_ring",
      "+test=edges",
      "+test=handover"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ifs_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/ifs.sdc"]},
  "goal": {"figure": "bench_block16_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
