`timescale 1ns/1ps

module tb_reset_xcheck;

  localparam real CLK_LOW = 0.445;
  localparam real CLK_HIGH = 0.444;
  localparam real CLK_PERIOD = 0.889;
  localparam real RING_PERIOD = 10.0;
  localparam int RST_CYCLES = 8;
  localparam int RING_RST_CYCLES = 4;

  // first ring_clk edge, clear of every clk edge
  localparam real RING_PHASE = 3.1;

  // ring frames
  localparam logic [1:0] COMMAND_READ = 2'd1;
  localparam logic [1:0] COMMAND_COLLECT = 2'd2;
  localparam logic [1:0] STATUS_ACCEPTED = 2'd1;
  localparam logic [1:0] STATUS_BUSY = 2'd2;
  localparam int RING_TRIES = 8;
  localparam int RING_GAP = 6;

  localparam logic [7:0] ADDRESS_GATING = 8'h80;
  localparam logic [7:0] ADDRESS_STATUS = 8'h81;
  localparam logic [7:0] ADDRESS_RESULTS = 8'h82;
  localparam logic [7:0] ADDRESS_RATE_H = 8'h00;
  localparam logic [7:0] ADDRESS_RATE_V = 8'h40;

  // ports
  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         job_valid;
  logic         job_ready;
  logic [127:0] job_data;
  logic         ref_fill_valid;
  logic         ref_fill_ready;
  logic         ref_fill_window;
  logic         ref_fill_last;
  logic [127:0] ref_fill_data;
  logic         src_fill_valid;
  logic         src_fill_ready;
  logic         src_fill_buffer;
  logic         src_fill_last;
  logic [127:0] src_fill_data;
  logic         res_valid;
  logic         res_ready;
  logic [63:0]  res_data;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         scan_en;
  logic         scan_mode;
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;

  ifs dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .job_data       (job_data),
    .ref_fill_valid (ref_fill_valid),
    .ref_fill_ready (ref_fill_ready),
    .ref_fill_window(ref_fill_window),
    .ref_fill_last  (ref_fill_last),
    .ref_fill_data  (ref_fill_data),
    .src_fill_valid (src_fill_valid),
    .src_fill_ready (src_fill_ready),
    .src_fill_buffer(src_fill_buffer),
    .src_fill_last  (src_fill_last),
    .src_fill_data  (src_fill_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // bench state, also written by the gate models
  int       gate_count;
  int       failures;
  logic     check_gates;
  logic     check_clk;
  logic     check_ring;
  string    phase;
  bit [7:0] reported;

  // clocks
  initial begin
    clk = 1'b0;
    forever begin
      #CLK_LOW clk = 1'b1;
      #CLK_HIGH clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #RING_PHASE;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0) ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  task automatic fail(input string message);
    $display("xcheck: fail: %0s", message);
    failures++;
  endtask

  // output watch, one report a signal and phase
  task automatic expect_known(input int index, input string name, input logic [7:0] value);
    if ($isunknown(value) && !reported[index]) begin
      fail($sformatf("unknown %0s at %0.3f ns (%0s)", name, $realtime, phase));
      reported[index] = 1'b1;
    end
  endtask

  always @(negedge clk) begin
    if (check_clk) begin
      expect_known(0, "job_ready", job_ready);
      expect_known(1, "ref_fill_ready", ref_fill_ready);
      expect_known(2, "src_fill_ready", src_fill_ready);
      expect_known(3, "res_valid", res_valid);
    end
  end

  always @(negedge ring_clk) begin
    if (check_ring) begin
      expect_known(4, "ring_out_valid", ring_out_valid);
      if (ring_out_valid === 1'b1) begin
        expect_known(5, "ring_out_data", ring_out_data);
      end
    end
  end

  task automatic start_phase(input string name);
    phase = name;
    reported = '0;
    $display("xcheck: phase %0s at %0.3f ns", name, $realtime);
  endtask

  task automatic expect_low(input string name, input logic value);
    if (value !== 1'b0) begin
      fail($sformatf("%0s is %b at the end of the reset (%0s)", name, value, phase));
    end
  endtask

  // reset releases, with the outputs of the domain low by then
  task automatic release_main();
    expect_low("job_ready", job_ready);
    expect_low("ref_fill_ready", ref_fill_ready);
    expect_low("src_fill_ready", src_fill_ready);
    expect_low("res_valid", res_valid);
    rst_n = 1'b1;
    check_clk = 1'b1;
    check_gates = 1'b1;
  endtask

  task automatic release_ring();
    expect_low("ring_out_valid", ring_out_valid);
    ring_rst_n = 1'b1;
    check_ring = 1'b1;
  endtask

  // ring frames from the previous node, each byte returned one ring_clk cycle later
  logic [31:0] frame_out;
  logic [3:0]  frame_valid;

  task automatic ring_frame(input logic [7:0] byte0, input logic [7:0] address);
    logic [31:0] frame_in;

    frame_in = {16'h0000, address, byte0};
    for (int i = 0; i <= 4; i++) begin
      @(posedge ring_clk);
      #1;
      if (i > 0) begin
        frame_valid[i-1] = ring_out_valid;
        frame_out[8*(i-1) +: 8] = ring_out_data;
      end
      if (i < 4) begin
        ring_in_valid = 1'b1;
        ring_in_data = frame_in[8*i +: 8];
      end else begin
        ring_in_valid = 1'b0;
        ring_in_data = 8'h00;
      end
    end
  endtask

  // status of a returned frame, or 0 once a broken frame is reported
  task automatic returned_status(input string name, input logic [1:0] command,
                                 output logic [1:0] status);
    status = 2'd0;
    if (frame_valid !== 4'b1111) begin
      fail($sformatf("%0s frame came back with ring_out_valid %b (%0s)", name, frame_valid,
                     phase));
    end else if ($isunknown(frame_out[15:0])) begin
      fail($sformatf("unknown header of the returned %0s frame at %0.3f ns (%0s), bytes %h",
                     name, $realtime, phase, frame_out[15:0]));
    end else if (frame_out[7:2] != {4'hf, command}) begin
      fail($sformatf("%0s frame came back with header %h (%0s)", name, frame_out[7:0], phase));
    end else if (frame_out[1:0] != STATUS_ACCEPTED && frame_out[1:0] != STATUS_BUSY) begin
      fail($sformatf("%0s frame came back with status %0d (%0s)", name, frame_out[1:0], phase));
    end else begin
      status = frame_out[1:0];
    end
  endtask

  task automatic ring_request(input logic [7:0] address);
    logic [1:0] status;
    int tries;

    status = STATUS_BUSY;
    tries = 0;
    while (status == STATUS_BUSY && tries < RING_TRIES) begin
      ring_frame({4'd0, COMMAND_READ, 2'd0}, address);
      returned_status($sformatf("read request %h", address), COMMAND_READ, status);
      if (status != 2'd0 && $isunknown(frame_out[31:16])) begin
        fail($sformatf("unknown data of the returned read request %h frame at %0.3f ns (%0s)",
                       address, $realtime, phase));
      end
      tries++;
      repeat (RING_GAP) @(posedge ring_clk);
    end
    if (status == STATUS_BUSY) begin
      fail($sformatf("read request %h still busy after %0d tries (%0s)", address, tries, phase));
    end
  endtask

  task automatic ring_collect(input logic [7:0] address, input logic [15:0] expected);
    logic [1:0] status;
    int tries;

    status = STATUS_BUSY;
    tries = 0;
    while (status == STATUS_BUSY && tries < RING_TRIES) begin
      ring_frame({4'd0, COMMAND_COLLECT, 2'd0}, address);
      returned_status($sformatf("collect %h", address), COMMAND_COLLECT, status);
      tries++;
      repeat (RING_GAP) @(posedge ring_clk);
    end
    if (status == STATUS_BUSY) begin
      fail($sformatf("collect %h still busy after %0d tries (%0s)", address, tries, phase));
    end else if (status == STATUS_ACCEPTED && $isunknown(frame_out[31:16])) begin
      fail($sformatf("unknown collected register %h at %0.3f ns (%0s), bytes %h", address,
                     $realtime, phase, frame_out[31:16]));
    end else if (status == STATUS_ACCEPTED && frame_out[31:16] !== expected) begin
      fail($sformatf("register %h collected as %h, expected %h (%0s)", address,
                     frame_out[31:16], expected, phase));
    end else if (status == STATUS_ACCEPTED) begin
      $display("xcheck: register %h collected as %h", address, frame_out[31:16]);
    end
  endtask

  // every register read here is 0 after rst_n while no job or fill has run
  task automatic read_registers();
    ring_request(ADDRESS_STATUS);
    ring_collect(ADDRESS_STATUS, 16'h0000);
    ring_request(ADDRESS_RESULTS);
    ring_collect(ADDRESS_RESULTS, 16'h0000);
    ring_request(ADDRESS_GATING);
    ring_collect(ADDRESS_GATING, 16'h0000);
    ring_request(ADDRESS_RATE_H);
    ring_collect(ADDRESS_RATE_H, 16'h0000);
    ring_request(ADDRESS_RATE_V);
    ring_collect(ADDRESS_RATE_V, 16'h0000);
  endtask

  initial begin
    // known inputs
    job_valid = 1'b0;
    job_data = '0;
    ref_fill_valid = 1'b0;
    ref_fill_window = 1'b0;
    ref_fill_last = 1'b0;
    ref_fill_data = '0;
    src_fill_valid = 1'b0;
    src_fill_buffer = 1'b0;
    src_fill_last = 1'b0;
    src_fill_data = '0;
    res_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    check_gates = 1'b0;
    check_clk = 1'b0;
    check_ring = 1'b0;

    // power-up, both resets asserted from time 0 with both clocks running
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    if ($test$plusargs("own_minimum")) begin
      start_phase("power-up, rst_n 8 clk and ring_rst_n 4 ring_clk cycles");
      fork
        begin
          #(RST_CYCLES * CLK_PERIOD);
          release_main();
        end
        begin
          #(RING_RST_CYCLES * RING_PERIOD);
          release_ring();
        end
      join
    end else begin
      start_phase("power-up, both resets 4 ring_clk cycles");
      #(RING_RST_CYCLES * RING_PERIOD);
      release_main();
      release_ring();
    end
    repeat (2) @(posedge ring_clk);
    read_registers();

    // rst_n alone, asserted while a read request crosses to clk
    start_phase("rst_n alone during a read crossing");
    ring_frame({4'd0, COMMAND_READ, 2'd0}, ADDRESS_RESULTS);
    #0.3;
    rst_n = 1'b0;
    #(RST_CYCLES * CLK_PERIOD);
    release_main();
    repeat (RING_GAP) @(posedge ring_clk);
    ring_collect(ADDRESS_RESULTS, 16'h0000);
    read_registers();

    // ring_rst_n alone, asserted in the middle of a frame that the previous node keeps sending
    start_phase("ring_rst_n alone during a frame");
    fork
      ring_frame({4'd0, COMMAND_READ, 2'd0}, ADDRESS_STATUS);
      begin
        repeat (2) @(posedge ring_clk);
        #2.3;
        ring_rst_n = 1'b0;
        #(RING_RST_CYCLES * RING_PERIOD);
        release_ring();
      end
    join
    repeat (2) @(posedge ring_clk);
    read_registers();

    repeat (20) @(posedge clk);
    finish();
  end

  task automatic finish();
    $display("xcheck: %0d clock gates, enable flops started at 0", gate_count);
    if (gate_count == 0) begin
      fail("no clock gate model in the design");
    end
    if (failures == 0) begin
      $display("xcheck: result PASS at %0.3f ns", $realtime);
    end else begin
      $display("xcheck: result FAIL, %0d failures at %0.3f ns", failures, $realtime);
    end
    $finish;
  endtask

  initial begin
    #20000;
    fail($sformatf("timeout in %0s", phase));
    finish();
  end

endmodule
