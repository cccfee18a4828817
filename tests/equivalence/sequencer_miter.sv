module sequencer_miter #(
  parameter int VERT_TAPS = 4,
  localparam int SP = (VERT_TAPS == 8) ? 2 : 1,
  localparam int GOLD_SEG_COPIES = 18 * 3 * SP + 1,
  localparam int SEG_COPIES = 17 * 3 * SP + 1,
  localparam int PIXELS = 7 + 4 * SP,
  localparam int GOLD_PAIR_COPIES = (8 * PIXELS + 21) / 22 + 1
) (
  input logic         clk,
  input logic         rst,
  input logic         front_enable,
  input logic         job_valid,
  input logic [65:0]  job_data,
  input logic [1:0]   ref_fill_start,
  input logic [1:0]   ref_fill_done,
  input logic [1:0]   ref_fill_abort,
  input logic [1:0]   src_fill_start,
  input logic [1:0]   src_fill_done,
  input logic [1:0]   src_fill_abort,
  input logic         ref_fill_error,
  input logic         src_fill_error,
  input logic         row_done,
  input logic [6:0]   row_done_tag,
  input logic         res_pop,
  input logic         res_valid,
  input logic [511:0] sram_rd_data
);

  // The reference read runs on a gated copy of clk, as in ifs. Its enable is a
  // free input here, so every gating pattern is covered.
  logic front_latch;
  logic clk_front;

  always_latch begin
    if (!clk) begin
      front_latch <= front_enable;
    end
  end

  assign clk_front = clk & front_latch;

  // release 1.0
  logic         gold_job_ready;
  logic [1:0]   gold_ref_empty;
  logic [1:0]   gold_src_empty;
  logic [3:0]   gold_ref_rd_valid;
  logic         gold_ref_rd_window;
  logic [6:0]   gold_ref_rd_row;
  logic [6:0]   gold_ref_rd_col;
  logic [6:0]   gold_ref_rd_tag;
  logic [215:0] gold_front_coef;
  logic         gold_tb_ren;
  logic [6:0]   gold_tb_raddr;
  logic [8:0]   gold_tap_valid;
  logic [107:0] gold_tap_index;
  logic         gold_tap_phase;
  logic         gold_tap_job_first;
  logic         gold_tap_job_last;
  logic [215:0] gold_back_coef;
  logic         gold_src_rd_en;
  logic         gold_src_rd_buffer;
  logic [7:0]   gold_src_rd_addr;
  logic [1:0]   gold_src_rd_slice;
  logic         gold_job_push;
  logic [34:0]  gold_job_info;
  logic         gold_gate_front;
  logic         gold_gate_back;
  logic         gold_gate_decision;
  logic [3:0]   gold_gate_ref;
  logic [1:0]   gold_gate_src;
  logic         gold_gate_tb;
  logic [15:0]  gold_status;
  logic [15:0]  gold_result_count;

  logic [3:0]            gold_sram_rd_en;
  logic [7:0]            gold_sram_rd_addr_even;
  logic [7:0]            gold_sram_rd_addr_odd;
  logic [GOLD_SEG_COPIES-1:0] gold_seg_valid;
  logic [8*PIXELS-1:0]        gold_seg_pixels;
  logic [6:0]                 gold_seg_tag;

  gold_ifs_sequencer #(.VERT_TAPS(VERT_TAPS)) gold_sequencer (
    .clk           (clk),
    .rst           (rst),
    .job_valid     (job_valid),
    .job_ready     (gold_job_ready),
    .job_data      (job_data),
    .ref_fill_start(ref_fill_start),
    .ref_fill_done (ref_fill_done),
    .ref_fill_abort(ref_fill_abort),
    .src_fill_start(src_fill_start),
    .src_fill_done (src_fill_done),
    .src_fill_abort(src_fill_abort),
    .ref_fill_error(ref_fill_error),
    .src_fill_error(src_fill_error),
    .ref_empty     (gold_ref_empty),
    .src_empty     (gold_src_empty),
    .ref_rd_valid  (gold_ref_rd_valid),
    .ref_rd_window (gold_ref_rd_window),
    .ref_rd_row    (gold_ref_rd_row),
    .ref_rd_col    (gold_ref_rd_col),
    .ref_rd_tag    (gold_ref_rd_tag),
    .front_coef    (gold_front_coef),
    .row_done      (row_done),
    .row_done_tag  (row_done_tag),
    .tb_ren        (gold_tb_ren),
    .tb_raddr      (gold_tb_raddr),
    .tap_valid     (gold_tap_valid),
    .tap_index     (gold_tap_index),
    .tap_phase     (gold_tap_phase),
    .tap_job_first (gold_tap_job_first),
    .tap_job_last  (gold_tap_job_last),
    .back_coef     (gold_back_coef),
    .src_rd_en     (gold_src_rd_en),
    .src_rd_buffer (gold_src_rd_buffer),
    .src_rd_addr   (gold_src_rd_addr),
    .src_rd_slice  (gold_src_rd_slice),
    .job_push      (gold_job_push),
    .job_info      (gold_job_info),
    .res_pop       (res_pop),
    .res_valid     (res_valid),
    .gate_front    (gold_gate_front),
    .gate_back     (gold_gate_back),
    .gate_decision (gold_gate_decision),
    .gate_ref      (gold_gate_ref),
    .gate_src      (gold_gate_src),
    .gate_tb       (gold_gate_tb),
    .status        (gold_status),
    .result_count  (gold_result_count)
  );

  gold_ifs_reference_read #(.VERT_TAPS(VERT_TAPS), .SEG_COPIES(GOLD_SEG_COPIES)) gold_read (
    .clk              (clk_front),
    .rst              (rst),
    .ref_rd_valid     (gold_ref_rd_valid),
    .ref_rd_window    (gold_ref_rd_window),
    .ref_rd_row       (gold_ref_rd_row),
    .ref_rd_col       (gold_ref_rd_col),
    .ref_rd_tag       (gold_ref_rd_tag),
    .sram_rd_en       (gold_sram_rd_en),
    .sram_rd_addr_even(gold_sram_rd_addr_even),
    .sram_rd_addr_odd (gold_sram_rd_addr_odd),
    .sram_rd_data     (sram_rd_data),
    .seg_valid        (gold_seg_valid),
    .seg_pixels       (gold_seg_pixels),
    .seg_tag          (gold_seg_tag)
  );

  // the revised pair
  logic         gate_job_ready;
  logic [1:0]   gate_ref_empty;
  logic [1:0]   gate_src_empty;
  logic [3:0]   gate_ref_rd_valid;
  logic         gate_ref_rd_window;
  logic [6:0]   gate_ref_rd_row0;
  logic [6:0]   gate_ref_rd_col;
  logic [6:0]   gate_ref_rd_tag;
  logic [215:0] gate_front_coef;
  logic         gate_tb_ren;
  logic [6:0]   gate_tb_raddr;
  logic [8:0]   gate_tap_valid;
  logic [107:0] gate_tap_index;
  logic         gate_tap_phase;
  logic         gate_tap_job_first;
  logic         gate_tap_job_last;
  logic [215:0] gate_back_coef;
  logic         gate_src_rd_en;
  logic         gate_src_rd_buffer;
  logic [7:0]   gate_src_rd_addr;
  logic [1:0]   gate_src_rd_slice;
  logic         gate_job_push;
  logic [34:0]  gate_job_info;
  logic         gate_gate_front;
  logic         gate_gate_back;
  logic         gate_gate_decision;
  logic [3:0]   gate_gate_ref;
  logic [1:0]   gate_gate_src;
  logic         gate_gate_tb;
  logic [15:0]  gate_status;
  logic [15:0]  gate_result_count;

  logic [3:0]            gate_sram_rd_en;
  logic [7:0]            gate_sram_rd_addr_even;
  logic [7:0]            gate_sram_rd_addr_odd;
  logic [SEG_COPIES-1:0] gate_seg_valid;
  logic [8*PIXELS-1:0]   gate_seg_pixels;
  logic [6:0]            gate_seg_tag;

  ifs_sequencer #(.VERT_TAPS(VERT_TAPS)) gate_sequencer (
    .clk           (clk),
    .rst           (rst),
    .job_valid     (job_valid),
    .job_ready     (gate_job_ready),
    .job_data      (job_data),
    .ref_fill_start(ref_fill_start),
    .ref_fill_done (ref_fill_done),
    .ref_fill_abort(ref_fill_abort),
    .src_fill_start(src_fill_start),
    .src_fill_done (src_fill_done),
    .src_fill_abort(src_fill_abort),
    .ref_fill_error(ref_fill_error),
    .src_fill_error(src_fill_error),
    .ref_empty     (gate_ref_empty),
    .src_empty     (gate_src_empty),
    .ref_rd_valid  (gate_ref_rd_valid),
    .ref_rd_window (gate_ref_rd_window),
    .ref_rd_row0   (gate_ref_rd_row0),
    .ref_rd_col    (gate_ref_rd_col),
    .ref_rd_tag    (gate_ref_rd_tag),
    .front_coef    (gate_front_coef),
    .row_done      (row_done),
    .row_done_tag  (row_done_tag),
    .tb_ren        (gate_tb_ren),
    .tb_raddr      (gate_tb_raddr),
    .tap_valid     (gate_tap_valid),
    .tap_index     (gate_tap_index),
    .tap_phase     (gate_tap_phase),
    .tap_job_first (gate_tap_job_first),
    .tap_job_last  (gate_tap_job_last),
    .back_coef     (gate_back_coef),
    .src_rd_en     (gate_src_rd_en),
    .src_rd_buffer (gate_src_rd_buffer),
    .src_rd_addr   (gate_src_rd_addr),
    .src_rd_slice  (gate_src_rd_slice),
    .job_push      (gate_job_push),
    .job_info      (gate_job_info),
    .res_pop       (res_pop),
    .res_valid     (res_valid),
    .gate_front    (gate_gate_front),
    .gate_back     (gate_gate_back),
    .gate_decision (gate_gate_decision),
    .gate_ref      (gate_gate_ref),
    .gate_src      (gate_gate_src),
    .gate_tb       (gate_gate_tb),
    .status        (gate_status),
    .result_count  (gate_result_count)
  );

  ifs_reference_read #(.VERT_TAPS(VERT_TAPS), .SEG_COPIES(SEG_COPIES)) gate_read (
    .clk              (clk_front),
    .rst              (rst),
    .ref_rd_valid     (gate_ref_rd_valid),
    .ref_rd_window    (gate_ref_rd_window),
    .ref_rd_row0      (gate_ref_rd_row0),
    .ref_rd_col       (gate_ref_rd_col),
    .ref_rd_tag       (gate_ref_rd_tag),
    .sram_rd_en       (gate_sram_rd_en),
    .sram_rd_addr_even(gate_sram_rd_addr_even),
    .sram_rd_addr_odd (gate_sram_rd_addr_odd),
    .sram_rd_data     (sram_rd_data),
    .seg_valid        (gate_seg_valid),
    .seg_pixels       (gate_seg_pixels),
    .seg_tag          (gate_seg_tag)
  );

  // reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // reset opens the front clock gate in ifs
  always_comb begin
    if (rst) begin
      assume (front_enable);
    end
  end

  // Power-up state. Registers of the same name start equal, fe_row starts
  // at the row it stands for, and ref_rd_row at the row that the revised
  // read forms. Both are unreset, so release 1.0 can power up this way and
  // the proof covers every power-up state of the revised pair.
  always_comb begin
    if (!started) begin
      assume (gold_sequencer.fe_row == 7'(gold_sequencer.fe_row0 + {1'b0, gold_sequencer.fe_r}));
      assume (gold_ref_rd_row == gate_read.row);
    end
  end

  // The gold's copies are free at power-up. The last copy of read_valid and
  // of pair_valid and the segment valid that each lane reads start as the
  // revised ones, the other copies are left alone.
  always_comb begin
    if (!started) begin
      assume (gold_read.read_valid[3] == gate_read.read_valid[8]);
      assume (gold_read.pair_valid[GOLD_PAIR_COPIES-1] == gate_read.pair_valid[PIXELS]);
      assume (gold_seg_valid[GOLD_SEG_COPIES-1] == gate_seg_valid[SEG_COPIES-1]);
    end
  end

  // release 1.0 gave each lane an eighteenth copy that no lane read
  for (genvar l = 0; l < 3 * SP; l++) begin : g_lane_valid
    always_comb begin
      if (!started) begin
        assume (gold_seg_valid[18*l +: 17] == gate_seg_valid[17*l +: 17]);
      end
      assert (gold_seg_valid[18*l +: 17] == gate_seg_valid[17*l +: 17]);
    end
  end

  // The aligner offsets have no reset, so their copies can differ until the
  // first read after reset loads them all. The segment pixels can differ from
  // the reset edge, which loads them under the free copies of pair_valid,
  // until the first segment after reset. Every segment that a lane takes
  // comes after that one.
  logic offset_written = 1'b0;
  logic pixels_written = 1'b0;

  always_ff @(posedge clk) begin
    if (started && front_enable && gold_read.read_valid[0]) begin
      offset_written <= 1'b1;
    end
    if (started && front_enable && gold_read.pair_valid[0]) begin
      pixels_written <= 1'b1;
    end
  end

  always_comb begin
    if (started && gold_seg_valid[0]) begin
      assert (pixels_written);
    end
    if (pixels_written || (started && gold_read.pair_valid[0])) begin
      assert (offset_written);
    end
  end

  // outputs of the sequencer, all but the window row
  always_comb begin
    assert (gold_job_ready == gate_job_ready);
    assert (gold_ref_empty == gate_ref_empty);
    assert (gold_src_empty == gate_src_empty);
    assert (gold_ref_rd_valid == gate_ref_rd_valid);
    assert (gold_ref_rd_window == gate_ref_rd_window);
    assert (gold_ref_rd_col == gate_ref_rd_col);
    assert (gold_ref_rd_tag == gate_ref_rd_tag);
    assert (gold_front_coef == gate_front_coef);
    assert (gold_tb_ren == gate_tb_ren);
    assert (gold_tb_raddr == gate_tb_raddr);
    assert (gold_tap_valid == gate_tap_valid);
    assert (gold_tap_index == gate_tap_index);
    assert (gold_tap_phase == gate_tap_phase);
    assert (gold_tap_job_first == gate_tap_job_first);
    assert (gold_tap_job_last == gate_tap_job_last);
    assert (gold_back_coef == gate_back_coef);
    assert (gold_src_rd_en == gate_src_rd_en);
    assert (gold_src_rd_buffer == gate_src_rd_buffer);
    assert (gold_src_rd_addr == gate_src_rd_addr);
    assert (gold_src_rd_slice == gate_src_rd_slice);
    assert (gold_job_push == gate_job_push);
    assert (gold_job_info == gate_job_info);
    assert (gold_gate_front == gate_gate_front);
    assert (gold_gate_back == gate_gate_back);
    assert (gold_gate_decision == gate_gate_decision);
    assert (gold_gate_ref == gate_gate_ref);
    assert (gold_gate_src == gate_gate_src);
    assert (gold_gate_tb == gate_gate_tb);
    assert (gold_status == gate_status);
    assert (gold_result_count == gate_result_count);
  end

  // outputs of the reference read
  always_comb begin
    assert (gold_sram_rd_en == gate_sram_rd_en);
    assert (gold_sram_rd_addr_even == gate_sram_rd_addr_even);
    assert (gold_sram_rd_addr_odd == gate_sram_rd_addr_odd);
    assert (gold_seg_valid[GOLD_SEG_COPIES-1] == gate_seg_valid[SEG_COPIES-1]);
    if (pixels_written) begin
      assert (gold_seg_pixels == gate_seg_pixels);
    end
    assert (gold_seg_tag == gate_seg_tag);
  end

  // Window row invariant of release 1.0, and what makes it inductive: a pass
  // runs only inside a job, so no job start moves fe_row0 during a pass, and
  // the strip row stops at the last row of the block, so the 6-bit fe_r
  // never wraps while the 7-bit fe_row goes on.
  always_comb begin
    if (started && gold_sequencer.fe_issue) begin
      assert (gold_sequencer.fe_row == 7'(gold_sequencer.fe_row0 + {1'b0, gold_sequencer.fe_r}));
    end
    if (started && gold_sequencer.fe_pass) begin
      assert (gold_sequencer.fe_job);
      assert (gold_sequencer.fe_r <= 6'((6'd8 << gold_sequencer.fe_size) + 6'd6));
      assert (gold_sequencer.fe_row == 7'(gold_sequencer.fe_row0 + {1'b0, gold_sequencer.fe_r}));
    end
  end

  // the row that the revised read forms, against the one it replaces, while
  // either address loads
  always_comb begin
    if (gold_ref_rd_valid[0] || gold_ref_rd_valid[3]) begin
      assert (gold_ref_rd_row == gate_read.row);
    end
  end

  // The lanes take the segment valid in copies, and their proof assumes that
  // the copies agree. They do from the first edge that the gate lets through,
  // which in ifs is the first edge of reset.
  logic front_opened = 1'b0;

  always_ff @(posedge clk) begin
    if (front_enable) begin
      front_opened <= 1'b1;
    end
  end

  always_comb begin
    if (front_opened) begin
      assert (gate_seg_valid == '0 || gate_seg_valid == '1);
    end
  end

  // registers of the same name stay equal, written by registers.py
  `include "registers.svh"

endmodule
