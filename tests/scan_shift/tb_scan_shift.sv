`timescale 1ns/1ps

module tb_scan_shift;

  localparam real PERIOD = 5.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;
  logic [31:0] pattern;
  int cycles;
  int seed;

  ifs dut (
    .clk(clk),
    .rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .job_valid(1'b0),
    .job_ready(),
    .job_data(128'd0),
    .ref_fill_valid(1'b0),
    .ref_fill_ready(),
    .ref_fill_window(1'b0),
    .ref_fill_last(1'b0),
    .ref_fill_data(128'd0),
    .src_fill_valid(1'b0),
    .src_fill_ready(),
    .src_fill_buffer(1'b0),
    .src_fill_last(1'b0),
    .src_fill_data(128'd0),
    .res_valid(),
    .res_ready(1'b0),
    .res_data(),
    .ring_in_valid(1'b0),
    .ring_in_data(8'd0),
    .ring_out_valid(),
    .ring_out_data(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both clocks at the shift period, low first so that every clock gate latch opens
  always begin
    #(PERIOD / 2.0);
    clk = 1'b1;
    ring_clk = 1'b1;
    #(PERIOD / 2.0);
    clk = 1'b0;
    ring_clk = 1'b0;
  end

  // a new bit on every chain at each falling edge; both ports are printed just before the
  // rising edge that takes the bit, so cycle n shows scan_out after n - 1 rising edges
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("shift: no +cycles given");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    pattern = 32'h1 + 32'(seed);
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      pattern = pattern ^ (pattern << 13);
      pattern = pattern ^ (pattern >> 17);
      pattern = pattern ^ (pattern << 5);
      scan_in = pattern;
      #(PERIOD / 2.0 - 0.1);
      $display("shift %0d %b %b", cycle, scan_in, scan_out);
      @(negedge clk);
    end
    $display("shift: done, %0d cycles", cycles);
    $finish;
  end

endmodule
