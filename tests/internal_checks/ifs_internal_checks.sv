`timescale 1ns/1ps

module ifs_internal_checks;

  localparam int GATES = 16;
  localparam int FRONT_IDLE = 36;
  localparam int BACK_IDLE = 34;
  localparam int DECISION_IDLE = 35;
  localparam int SRAM_IDLE = 7;
  localparam int FILL_IDLE = 2;
  localparam int CFG_IDLE = 6;

  localparam int FRONT = 0;
  localparam int BACK = 1;
  localparam int DECISION = 4;
  localparam int CFG = 5;
  localparam int REF = 6;
  localparam int SRC = 10;
  localparam int TB = 12;
  localparam int FILL = 15;

  // gate state at each clk edge, from the pins of the cell
  logic [GATES-1:0] open_now;
  logic [GATES-1:0] force_on;
  logic             rst;
  logic [7:0]       gating;

  assign rst = ifs_tb.dut.u_gate_front.rst;
  assign gating = ifs_tb.dut.gating_control;

  function automatic logic opened(input logic enable, input logic test_enable);
    return enable | test_enable;
  endfunction

  assign open_now[FRONT] = opened(ifs_tb.dut.u_gate_front.gate.ENA, ifs_tb.dut.u_gate_front.gate.SE);
  assign open_now[BACK] = opened(ifs_tb.dut.g_gate_back[0].u_gate.gate.ENA,
                                 ifs_tb.dut.g_gate_back[0].u_gate.gate.SE);
  assign open_now[BACK+1] = opened(ifs_tb.dut.g_gate_back[1].u_gate.gate.ENA,
                                   ifs_tb.dut.g_gate_back[1].u_gate.gate.SE);
  assign open_now[BACK+2] = opened(ifs_tb.dut.g_gate_back[2].u_gate.gate.ENA,
                                   ifs_tb.dut.g_gate_back[2].u_gate.gate.SE);
  assign open_now[DECISION] = opened(ifs_tb.dut.u_gate_decision.gate.ENA,
                                     ifs_tb.dut.u_gate_decision.gate.SE);
  assign open_now[CFG] = opened(ifs_tb.dut.u_gate_cfg.gate.ENA, ifs_tb.dut.u_gate_cfg.gate.SE);
  assign open_now[REF] = opened(ifs_tb.dut.g_gate_ref[0].u_gate.gate.ENA,
                                ifs_tb.dut.g_gate_ref[0].u_gate.gate.SE);
  assign open_now[REF+1] = opened(ifs_tb.dut.g_gate_ref[1].u_gate.gate.ENA,
                                  ifs_tb.dut.g_gate_ref[1].u_gate.gate.SE);
  assign open_now[REF+2] = opened(ifs_tb.dut.g_gate_ref[2].u_gate.gate.ENA,
                                  ifs_tb.dut.g_gate_ref[2].u_gate.gate.SE);
  assign open_now[REF+3] = opened(ifs_tb.dut.g_gate_ref[3].u_gate.gate.ENA,
                                  ifs_tb.dut.g_gate_ref[3].u_gate.gate.SE);
  assign open_now[SRC] = opened(ifs_tb.dut.g_gate_src[0].u_gate.gate.ENA,
                                ifs_tb.dut.g_gate_src[0].u_gate.gate.SE);
  assign open_now[SRC+1] = opened(ifs_tb.dut.g_gate_src[1].u_gate.gate.ENA,
                                  ifs_tb.dut.g_gate_src[1].u_gate.gate.SE);
  assign open_now[TB] = opened(ifs_tb.dut.g_gate_tb[0].u_gate.gate.ENA,
                               ifs_tb.dut.g_gate_tb[0].u_gate.gate.SE);
  assign open_now[TB+1] = opened(ifs_tb.dut.g_gate_tb[1].u_gate.gate.ENA,
                                 ifs_tb.dut.g_gate_tb[1].u_gate.gate.SE);
  assign open_now[TB+2] = opened(ifs_tb.dut.g_gate_tb[2].u_gate.gate.ENA,
                                 ifs_tb.dut.g_gate_tb[2].u_gate.gate.SE);
  assign open_now[FILL] = opened(ifs_tb.dut.u_gate_fill.gate.ENA, ifs_tb.dut.u_gate_fill.gate.SE);

  assign force_on = {1'b0, {3{gating[7]}}, {2{gating[6]}}, {4{gating[5]}}, 1'b0,
                     gating[4], gating[3:1], gating[0]};

  function automatic string gate_name(input int g);
    case (g)
      FRONT: return "clk_front";
      BACK, BACK + 1, BACK + 2: return $sformatf("clk_back[%0d]", g - BACK);
      DECISION: return "clk_decision";
      CFG: return "clk_cfg";
      REF, REF + 1, REF + 2, REF + 3: return $sformatf("clk_ref[%0d]", g - REF);
      SRC, SRC + 1: return $sformatf("clk_src[%0d]", g - SRC);
      TB, TB + 1, TB + 2: return $sformatf("clk_tb[%0d]", g - TB);
      FILL: return "clk_fill";
      default: return "none";
    endcase
  endfunction

  function automatic int idle_limit(input int g);
    if (g == CFG) return CFG_IDLE;
    if (g == FILL) return FILL_IDLE;
    if (g >= REF && g < TB) return SRAM_IDLE;
    if (g == FRONT) return FRONT_IDLE;
    if (g == DECISION) return DECISION_IDLE;
    return BACK_IDLE;
  endfunction

  // jobs between acceptance and their result leaving the port, with window and buffer
  logic [1:0] jobs [$];
  bit         fill_open [2];
  bit         fill_target [2];

  // idle cycles of each group before the coming edge, and the most seen at an open edge
  int         idle [GATES];
  int         idle_open_max [GATES];
  longint     edges;

  // totals and the job being costed
  bit         costing;
  longint     total_cycle;
  longint     last_total;
  longint     cost_cycles_min;
  longint     cost_cycles_max;
  longint     total_gap_min;

  initial begin
    costing = 1'b0;
    total_cycle = 0;
    last_total = -1;
    cost_cycles_min = -1;
    cost_cycles_max = -1;
    total_gap_min = -1;
    edges = 0;
    for (int g = 0; g < GATES; g++) begin
      idle[g] = 0;
      idle_open_max[g] = -1;
    end
    for (int s = 0; s < 2; s++) begin
      fill_open[s] = 1'b0;
      fill_target[s] = 1'b0;
    end
  end

  // group use in the cycle that ends at this edge
  function automatic bit job_on(input int field, input bit value);
    foreach (jobs[k])
      if (jobs[k][field] == value) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit fill_on(input int s, input bit value);
    bit valid;
    bit ready;
    bit select;
    valid = (s == 0) ? ifs_tb.ref_fill_valid : ifs_tb.src_fill_valid;
    ready = (s == 0) ? ifs_tb.ref_fill_ready : ifs_tb.src_fill_ready;
    select = (s == 0) ? ifs_tb.ref_fill_window : ifs_tb.src_fill_buffer;
    if (fill_open[s]) return fill_target[s] == value;
    return valid && ready && select == value;
  endfunction

  always @(posedge ifs_tb.clk) begin
    bit accept;
    bit taken;
    bit [GATES-1:0] used;
    if (ifs_tb.started && !ifs_tb.finished) begin
      edges = edges + 1;
      accept = ifs_tb.job_valid && ifs_tb.job_ready;
      taken = ifs_tb.res_valid && ifs_tb.res_ready;

      // ref_rd_valid and res_push are kept copies, and a cycle counts only when every copy
      // is high, so that one stuck copy cannot hide an open gate or end a costing early
      used = '0;
      used[FRONT] = &ifs_tb.dut.ref_rd_valid;
      used[BACK +: 3] = {3{(&ifs_tb.dut.ref_rd_valid) | ifs_tb.dut.tb_ren}};
      used[TB +: 3] = used[BACK +: 3];
      used[DECISION] = accept || jobs.size() != 0;
      used[CFG] = ifs_tb.ring_in_valid;
      for (int w = 0; w < 2; w++) begin
        used[REF + 2 * w] = fill_on(0, w[0]) || job_on(0, w[0]) || (accept && ifs_tb.job_data[10] == w[0]);
        used[REF + 2 * w + 1] = used[REF + 2 * w];
        used[SRC + w] = fill_on(1, w[0]) || job_on(1, w[0]) || (accept && ifs_tb.job_data[8] == w[0]);
      end
      used[FILL] = ifs_tb.ref_fill_valid || ifs_tb.src_fill_valid;
      used = used | force_on | {GATES{rst | ifs_tb.scan_mode}};

      for (int g = 0; g < GATES; g++) begin
        idle[g] = used[g] ? 0 : idle[g] + 1;
        if (open_now[g] && idle[g] > idle_open_max[g]) idle_open_max[g] = idle[g];
        if (open_now[g] && idle[g] >= idle_limit(g))
          ifs_tb.fail($sformatf("%s open at an edge after %0d idle cycles of its group, closed from %0d on",
                                gate_name(g), idle[g], idle_limit(g)));
      end

      // bookkeeping for the next cycle
      if (rst) begin
        jobs.delete();
        fill_open[0] = 1'b0;
        fill_open[1] = 1'b0;
      end else begin
        if (taken && jobs.size() != 0) void'(jobs.pop_front());
        if (accept) jobs.push_back({ifs_tb.job_data[8], ifs_tb.job_data[10]});
        if (ifs_tb.ref_fill_valid && ifs_tb.ref_fill_ready) begin
          if (!fill_open[0]) fill_target[0] = ifs_tb.ref_fill_window;
          fill_open[0] = !ifs_tb.ref_fill_last;
        end
        if (ifs_tb.src_fill_valid && ifs_tb.src_fill_ready) begin
          if (!fill_open[1]) fill_target[1] = ifs_tb.src_fill_buffer;
          fill_open[1] = !ifs_tb.src_fill_last;
        end
      end

      // totals never arrive while a job is being costed
      if (rst) begin
        costing = 1'b0;
        last_total = -1;
      end else begin
        if ((&ifs_tb.dut.u_decision.res_push) && costing) begin
          costing = 1'b0;
          if (cost_cycles_min < 0 || edges - total_cycle < cost_cycles_min) cost_cycles_min = edges - total_cycle;
          if (edges - total_cycle > cost_cycles_max) cost_cycles_max = edges - total_cycle;
        end
        if (ifs_tb.dut.u_decision.total_valid) begin
          if (costing)
            ifs_tb.fail($sformatf("totals arrived %0d cycles after the totals of the job still being costed",
                                  edges - total_cycle));
          if (last_total >= 0 && (total_gap_min < 0 || edges - last_total < total_gap_min))
            total_gap_min = edges - last_total;
          costing = 1'b1;
          total_cycle = edges;
          last_total = edges;
        end
      end
    end
  end

  final begin
    string line;
    line = "";
    for (int g = 0; g < GATES; g++)
      line = {line, $sformatf(" %s %0d/%0d", gate_name(g), idle_open_max[g], idle_limit(g))};
    $display("internal: most idle cycles before an open edge, and the limit:%s", line);
    $display("internal: totals to result %0d to %0d cycles, totals at least %0d cycles apart",
             cost_cycles_min, cost_cycles_max, total_gap_min);
  end

endmodule

bind ifs_tb ifs_internal_checks u_internal_checks ();
