module engine_miter #(
  parameter int VERT_TAPS = 4,
  localparam int SP = (VERT_TAPS == 8) ? 2 : 1
) (
  input logic             clk,
  input logic             rst,
  input logic [64*SP-1:0] rdata,
  input logic             tap_valid,
  input logic [3:0][2:0]  tap_index,
  input logic             tap_phase,
  input logic             tap_job_first,
  input logic             tap_job_last,
  input logic [71:0]      coef,
  input logic [32*SP-1:0] src_pixels
);

  // release 1.0
  logic             gold_res_valid;
  logic [36*SP-1:0] gold_res_row;
  logic             gold_res_job_first;
  logic             gold_res_job_last;

  gold_ifs_vertical_engine #(.VERT_TAPS(VERT_TAPS)) gold_engine (
    .clk          (clk),
    .rst          (rst),
    .rdata        (rdata),
    .tap_valid    (tap_valid),
    .tap_index    (tap_index),
    .tap_phase    (tap_phase),
    .tap_job_first(tap_job_first),
    .tap_job_last (tap_job_last),
    .coef         (coef),
    .src_pixels   (src_pixels),
    .res_valid    (gold_res_valid),
    .res_row      (gold_res_row),
    .res_job_first(gold_res_job_first),
    .res_job_last (gold_res_job_last)
  );

  // the revised engine
  logic             gate_res_valid;
  logic [36*SP-1:0] gate_res_row;
  logic             gate_res_job_first;
  logic             gate_res_job_last;

  ifs_vertical_engine #(.VERT_TAPS(VERT_TAPS)) gate_engine (
    .clk          (clk),
    .rst          (rst),
    .rdata        (rdata),
    .tap_valid    (tap_valid),
    .tap_index    (tap_index),
    .tap_phase    (tap_phase),
    .tap_job_first(tap_job_first),
    .tap_job_last (tap_job_last),
    .coef         (coef),
    .src_pixels   (src_pixels),
    .res_valid    (gate_res_valid),
    .res_row      (gate_res_row),
    .res_job_first(gate_res_job_first),
    .res_job_last (gate_res_job_last)
  );

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // source pixels of the cycle before
  logic [32*SP-1:0] source_previous;

  always_ff @(posedge clk) begin
    source_previous <= src_pixels;
  end

  // The source pixels hold from the cycle before each of release 1.0's
  // residual writes. The engine asserts the same of its local copy at every
  // write outside reset, so every bench run checks this assumption. The
  // assumption is on the inputs alone, never on the revised engine's copy,
  // so a copy loaded wrongly still shows at the residuals.
  always_comb begin
    if (|gold_engine.accum_done) begin
      assume (src_pixels == source_previous);
    end
  end

  // Power-up state. Registers of the same name start equal, and the local
  // copy starts as the source pixels of the cycle before the first.
  always_comb begin
    if (!started) begin
      assume (gate_engine.source_local == source_previous);
    end
  end

  // The engine's own check of its copy, here proved from the assumption. A
  // copy loaded wrongly fails it a step before the residuals show it.
  always_comb begin
    if (|gold_engine.accum_done) begin
      assert (gate_engine.source_local == src_pixels);
    end
  end

  // outputs
  always_comb begin
    assert (gold_res_valid == gate_res_valid);
    assert (gold_res_row == gate_res_row);
    assert (gold_res_job_first == gate_res_job_first);
    assert (gold_res_job_last == gate_res_job_last);
  end

  // registers of the same name stay equal, written by registers.py
  `include "registers.svh"

endmodule
