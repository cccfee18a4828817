module ifs #(
  parameter int VERT_TAPS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         job_valid,
  output logic         job_ready,
  input  logic [127:0] job_data,

  input  logic         ref_fill_valid,
  output logic         ref_fill_ready,
  input  logic         ref_fill_window,
  input  logic         ref_fill_last,
  input  logic [127:0] ref_fill_data,

  input  logic         src_fill_valid,
  output logic         src_fill_ready,
  input  logic         src_fill_buffer,
  input  logic         src_fill_last,
  input  logic [127:0] src_fill_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,

  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  localparam int SP = (VERT_TAPS == 8) ? 2 : 1;

  // scan chains are stitched after synthesis
  logic unused_scan;

  assign unused_scan = scan_en ^ (^scan_in) ^ (^job_data[127:66]);
  assign scan_out = 32'd0;

  // resets
  logic rst_n_clk;
  logic ring_rst_n_ring;
  logic ring_rst_n_clk;
  logic rst;
  logic ring_rst;
  logic ring_rst_clk;

  ifs_sync #(.WIDTH(1), .STAGES(2)) u_sync_rst (
    .clk(clk),
    .d  (rst_n),
    .q  (rst_n_clk)
  );

  ifs_sync #(.WIDTH(1), .STAGES(2)) u_sync_ring_rst (
    .clk(ring_clk),
    .d  (ring_rst_n),
    .q  (ring_rst_n_ring)
  );

  ifs_sync #(.WIDTH(1), .STAGES(2)) u_sync_ring_rst_clk (
    .clk(clk),
    .d  (ring_rst_n),
    .q  (ring_rst_n_clk)
  );

  assign rst = ~rst_n_clk;
  assign ring_rst = ~ring_rst_n_ring;
  assign ring_rst_clk = ~ring_rst_n_clk;

  // sequencer
  logic [1:0]   ref_fill_start;
  logic [1:0]   ref_fill_done;
  logic [1:0]   ref_fill_abort;
  logic [1:0]   src_fill_start;
  logic [1:0]   src_fill_done;
  logic [1:0]   src_fill_abort;
  logic         ref_fill_error;
  logic         src_fill_error;
  logic [1:0]   ref_empty;
  logic [1:0]   src_empty;

  logic [3:0]   ref_rd_valid;
  logic         ref_rd_window;
  logic [6:0]   ref_rd_row0;
  logic [6:0]   ref_rd_col;
  logic [6:0]   ref_rd_tag;
  logic [215:0] front_coef;
  logic         row_done;
  logic [6:0]   row_done_tag;

  logic         tb_ren;
  logic [6:0]   tb_raddr;
  logic [8:0]   tap_valid;
  logic [8:0][3:0][2:0] tap_index;
  logic         tap_phase;
  logic         tap_job_first;
  logic         tap_job_last;
  logic [215:0] back_coef;
  logic         src_rd_en;
  logic         src_rd_buffer;
  logic [7:0]   src_rd_addr;
  logic [1:0]   src_rd_slice;

  logic         job_push;
  logic [34:0]  job_info;
  logic         res_pop;

  logic         gate_front;
  logic         gate_back;
  logic         gate_decision;
  logic [3:0]   gate_ref;
  logic [1:0]   gate_src;
  logic         gate_tb;
  logic [15:0]  status;
  logic [15:0]  result_count;

  ifs_sequencer #(.VERT_TAPS(VERT_TAPS)) u_sequencer (
    .clk           (clk),
    .rst           (rst),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job_data      (job_data[65:0]),
    .ref_fill_start(ref_fill_start),
    .ref_fill_done (ref_fill_done),
    .ref_fill_abort(ref_fill_abort),
    .src_fill_start(src_fill_start),
    .src_fill_done (src_fill_done),
    .src_fill_abort(src_fill_abort),
    .ref_fill_error(ref_fill_error),
    .src_fill_error(src_fill_error),
    .ref_empty     (ref_empty),
    .src_empty     (src_empty),
    .ref_rd_valid  (ref_rd_valid),
    .ref_rd_window (ref_rd_window),
    .ref_rd_row0    (ref_rd_row0),
    .ref_rd_col    (ref_rd_col),
    .ref_rd_tag    (ref_rd_tag),
    .front_coef    (front_coef),
    .row_done      (row_done),
    .row_done_tag  (row_done_tag),
    .tb_ren        (tb_ren),
    .tb_raddr      (tb_raddr),
    .tap_valid     (tap_valid),
    .tap_index     (tap_index),
    .tap_phase     (tap_phase),
    .tap_job_first (tap_job_first),
    .tap_job_last  (tap_job_last),
    .back_coef     (back_coef),
    .src_rd_en     (src_rd_en),
    .src_rd_buffer (src_rd_buffer),
    .src_rd_addr   (src_rd_addr),
    .src_rd_slice  (src_rd_slice),
    .job_push      (job_push),
    .job_info      (job_info),
    .res_pop       (res_pop),
    .res_valid     (res_valid),
    .gate_front    (gate_front),
    .gate_back     (gate_back),
    .gate_decision (gate_decision),
    .gate_ref      (gate_ref),
    .gate_src      (gate_src),
    .gate_tb       (gate_tb),
    .status        (status),
    .result_count  (result_count)
  );

  // ring node and configuration
  logic             cfg_wr_en;
  logic [3:0][7:0]  cfg_addr;
  logic [3:0][11:0] cfg_wdata;
  logic [1:0][7:0]  cfg_entry_low;
  logic [1:0][7:0]  cfg_entry_high;
  logic             cfg_gate_en;
  logic [7:0]       gating_control;
  logic [11:0]      cfg_rdata;
  logic             clk_cfg;

  ifs_ring_node u_ring_node (
    .ring_clk      (ring_clk),
    .ring_rst      (ring_rst),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .clk           (clk),
    .rst           (rst),
    .ring_rst_clk  (ring_rst_clk),
    .clk_cfg       (clk_cfg),
    .cfg_wr_en     (cfg_wr_en),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_entry_low (cfg_entry_low),
    .cfg_entry_high(cfg_entry_high),
    .cfg_gate_en   (cfg_gate_en),
    .gating_control(gating_control),
    .cfg_rdata     (cfg_rdata),
    .status        (status),
    .result_count  (result_count)
  );

  // clock gates
  logic       clk_front;
  logic [2:0] clk_back;
  logic       clk_decision;
  logic [3:0] clk_ref;
  logic [1:0] clk_src;
  logic [2:0] clk_tb;

  ifs_clock_gate u_gate_front (
    .clk        (clk),
    .rst        (rst),
    .enable     (gate_front | gating_control[0]),
    .test_enable(scan_mode),
    .gclk       (clk_front)
  );

  for (genvar h = 0; h < 3; h++) begin : g_gate_back
    ifs_clock_gate u_gate (
      .clk        (clk),
      .rst        (rst),
      .enable     (gate_back | gating_control[1+h]),
      .test_enable(scan_mode),
      .gclk       (clk_back[h])
    );
  end

  ifs_clock_gate u_gate_decision (
    .clk        (clk),
    .rst        (rst),
    .enable     (gate_decision | gating_control[4]),
    .test_enable(scan_mode),
    .gclk       (clk_decision)
  );

  ifs_clock_gate u_gate_cfg (
    .clk        (clk),
    .rst        (rst),
    .enable     (cfg_gate_en),
    .test_enable(scan_mode),
    .gclk       (clk_cfg)
  );

  for (genvar i = 0; i < 4; i++) begin : g_gate_ref
    ifs_clock_gate u_gate (
      .clk        (clk),
      .rst        (rst),
      .enable     (gate_ref[i] | gating_control[5]),
      .test_enable(scan_mode),
      .gclk       (clk_ref[i])
    );
  end

  for (genvar b = 0; b < 2; b++) begin : g_gate_src
    ifs_clock_gate u_gate (
      .clk        (clk),
      .rst        (rst),
      .enable     (gate_src[b] | gating_control[6]),
      .test_enable(scan_mode),
      .gclk       (clk_src[b])
    );
  end

  for (genvar h = 0; h < 3; h++) begin : g_gate_tb
    ifs_clock_gate u_gate (
      .clk        (clk),
      .rst        (rst),
      .enable     (gate_tb | gating_control[7]),
      .test_enable(scan_mode),
      .gclk       (clk_tb[h])
    );
  end

  // fills
  logic [3:0]   ref_wr_en;
  logic [7:0]   ref_wr_addr;
  logic [127:0] ref_wr_data;
  logic [1:0]   src_wr_en;
  logic [7:0]   src_wr_addr;
  logic [127:0] src_wr_data;

  // The fill stages take a beat in the cycle that offers it, so this gate
  // opens on the stream's valid directly, without a registered enable.
  logic clk_fill;
  logic fill_stage_busy;

  ifs_clock_gate #(.REGISTERED(1'b0)) u_gate_fill (
    .clk        (clk),
    .rst        (rst),
    .enable     (ref_fill_valid | src_fill_valid | fill_stage_busy),
    .test_enable(scan_mode),
    .gclk       (clk_fill)
  );

  ifs_fill u_fill (
    .clk            (clk),
    .clk_stage      (clk_fill),
    .rst            (rst),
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
    .ref_empty      (ref_empty),
    .src_empty      (src_empty),
    .ref_fill_start (ref_fill_start),
    .ref_fill_done  (ref_fill_done),
    .ref_fill_abort (ref_fill_abort),
    .src_fill_start (src_fill_start),
    .src_fill_done  (src_fill_done),
    .src_fill_abort (src_fill_abort),
    .ref_fill_error (ref_fill_error),
    .src_fill_error (src_fill_error),
    .ref_wr_en      (ref_wr_en),
    .ref_wr_addr    (ref_wr_addr),
    .ref_wr_data    (ref_wr_data),
    .src_wr_en      (src_wr_en),
    .src_wr_addr    (src_wr_addr),
    .src_wr_data    (src_wr_data),
    .stage_busy     (fill_stage_busy)
  );

  // reference windows, window w bank b in SRAM 2w+b
  logic [3:0]   ref_sram_rd_en;
  logic [7:0]   ref_sram_addr_even;
  logic [7:0]   ref_sram_addr_odd;
  logic [511:0] ref_sram_rd_data;

  for (genvar ram = 0; ram < 4; ram++) begin : g_ref_sram
    logic [7:0] rd_addr;

    assign rd_addr = (ram % 2 == 1) ? ref_sram_addr_odd : ref_sram_addr_even;

    ifs_sram_256x128 u_sram (
      .clk    (clk_ref[ram]),
      .wr_en  (ref_wr_en[ram]),
      .wr_addr(ref_wr_addr),
      .wr_data(ref_wr_data),
      .rd_en  (ref_sram_rd_en[ram]),
      .rd_addr(rd_addr),
      .rd_data(ref_sram_rd_data[128*ram +: 128])
    );
  end

  // source buffers
  logic [255:0] src_sram_rd_data;

  for (genvar b = 0; b < 2; b++) begin : g_src_sram
    ifs_sram_256x128 u_sram (
      .clk    (clk_src[b]),
      .wr_en  (src_wr_en[b]),
      .wr_addr(src_wr_addr),
      .wr_data(src_wr_data),
      .rd_en  (src_rd_en & (src_rd_buffer == 1'(b))),
      .rd_addr(src_rd_addr),
      .rd_data(src_sram_rd_data[128*b +: 128])
    );
  end

  // front end, with seventeen copies of the segment valid for every lane and
  // one for the lane control
  localparam int SEG_COPIES = 17 * 3 * SP + 1;

  logic [SEG_COPIES-1:0] seg_valid;
  logic [8*(7+4*SP)-1:0] seg_pixels;
  logic [6:0]            seg_tag;

  ifs_reference_read #(.VERT_TAPS(VERT_TAPS), .SEG_COPIES(SEG_COPIES)) u_reference_read (
    .clk              (clk_front),
    .rst              (rst),
    .ref_rd_valid     (ref_rd_valid),
    .ref_rd_window    (ref_rd_window),
    .ref_rd_row0       (ref_rd_row0),
    .ref_rd_col       (ref_rd_col),
    .ref_rd_tag       (ref_rd_tag),
    .sram_rd_en       (ref_sram_rd_en),
    .sram_rd_addr_even(ref_sram_addr_even),
    .sram_rd_addr_odd (ref_sram_addr_odd),
    .sram_rd_data     (ref_sram_rd_data),
    .seg_valid        (seg_valid),
    .seg_pixels       (seg_pixels),
    .seg_tag          (seg_tag)
  );

  // lane control, shared by every lane, and the horizontal lanes and
  // transpose buffers, kernel h strip j
  logic                 lane_write_valid;
  logic [6:0]           lane_write_tag;
  logic [3*SP-1:0][3:0] lane_write_field;
  logic                 lane_write_last;
  logic [2:0][64*SP-1:0] tb_rdata;

  ifs_lane_control #(.COPIES(3 * SP)) u_lane_control (
    .clk        (clk_front),
    .rst        (rst),
    .seg_valid  (seg_valid[SEG_COPIES-1]),
    .seg_tag    (seg_tag),
    .write_valid(lane_write_valid),
    .write_tag  (lane_write_tag),
    .write_field(lane_write_field),
    .write_last (lane_write_last)
  );

  assign row_done = lane_write_last;
  assign row_done_tag = lane_write_tag;

  for (genvar h = 0; h < 3; h++) begin : g_kernel
    for (genvar j = 0; j < SP; j++) begin : g_strip
      logic [15:0] sample;
      logic [3:0]  field;
      logic [63:0] wmask;

      assign field = lane_write_field[SP*h+j];
      assign wmask = {{16{field[3]}}, {16{field[2]}}, {16{field[1]}}, {16{field[0]}}};

      ifs_horizontal_lane u_lane (
        .clk        (clk_front),
        .seg_valid  (seg_valid[17*(SP*h+j) +: 17]),
        .seg_pixels (seg_pixels[32*j +: 88]),
        .coef       (front_coef[72*h +: 72]),
        .sample     (sample)
      );

      ifs_transpose_buffer u_tb (
        .clk  (clk_tb[h]),
        .rst  (rst),
        .wen  (lane_write_valid),
        .waddr(lane_write_tag),
        .wmask(wmask),
        .wdata({4{sample}}),
        .ren  (tb_ren),
        .raddr(tb_raddr),
        .rdata(tb_rdata[h][64*j +: 64])
      );
    end
  end

  // back end, the source pixels in a copy for every two engines
  localparam int SRC_COPIES = 5;

  logic [SRC_COPIES-1:0][32*SP-1:0] src_pixels;

  ifs_source_select #(.VERT_TAPS(VERT_TAPS), .COPIES(SRC_COPIES)) u_source_select (
    .clk          (clk_back[0]),
    .rst          (rst),
    .src_rd_en    (src_rd_en),
    .src_rd_buffer(src_rd_buffer),
    .src_rd_slice (src_rd_slice),
    .src_rd_data  (src_sram_rd_data),
    .src_pixels   (src_pixels)
  );

  logic [8:0]   pair_total_valid;
  logic [215:0] totals;

  for (genvar p = 0; p < 9; p++) begin : g_pair
    logic             res_valid_pair;
    logic [36*SP-1:0] res_row;
    logic             res_job_first;
    logic             res_job_last;

    ifs_vertical_engine #(.VERT_TAPS(VERT_TAPS)) u_engine (
      .clk          (clk_back[p % 3]),
      .rst          (rst),
      .rdata        (tb_rdata[p % 3]),
      .tap_valid    (tap_valid[p]),
      .tap_index    (tap_index[p]),
      .tap_phase    (tap_phase),
      .tap_job_first(tap_job_first),
      .tap_job_last (tap_job_last),
      .coef         (back_coef[72*(p/3) +: 72]),
      .src_pixels   (src_pixels[p/2]),
      .res_valid    (res_valid_pair),
      .res_row      (res_row),
      .res_job_first(res_job_first),
      .res_job_last (res_job_last)
    );

    ifs_satd #(.VERT_TAPS(VERT_TAPS)) u_satd (
      .clk          (clk_back[p % 3]),
      .rst          (rst),
      .res_valid    (res_valid_pair),
      .res_row      (res_row),
      .res_job_first(res_job_first),
      .res_job_last (res_job_last),
      .total_valid  (pair_total_valid[p]),
      .total        (totals[24*p +: 24])
    );
  end

  logic unused_total_valid;

  assign unused_total_valid = ^pair_total_valid[8:1];

  // decision and results
  logic [6:0]  res_push;
  logic [63:0] res_word;

  ifs_decision u_decision (
    .clk_decision(clk_decision),
    .clk_cfg     (clk_cfg),
    .rst         (rst),
    .job_push    (job_push),
    .job_info    (job_info),
    .total_valid (pair_total_valid[0]),
    .totals      (totals),
    .cfg_wr_en   (cfg_wr_en),
    .cfg_addr    (cfg_addr[2:1]),
    .cfg_entry_low (cfg_entry_low),
    .cfg_entry_high(cfg_entry_high),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata),
    .res_push    (res_push),
    .res_word    (res_word)
  );

  ifs_result_queue u_result_queue (
    .clk      (clk),
    .rst      (rst),
    .res_push (res_push),
    .res_word (res_word),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data (res_data),
    .res_pop  (res_pop)
  );

endmodule
