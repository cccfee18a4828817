module ifs_reference_read #(
  parameter int VERT_TAPS = 4,
  parameter int SEG_COPIES = 1,
  localparam int SP = (VERT_TAPS == 8) ? 2 : 1
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic [3:0]            ref_rd_valid,
  input  logic                  ref_rd_window,
  input  logic [6:0]            ref_rd_row0,
  input  logic [6:0]            ref_rd_col,
  input  logic [6:0]            ref_rd_tag,

  output logic [3:0]            sram_rd_en,
  output logic [7:0]            sram_rd_addr_even,
  output logic [7:0]            sram_rd_addr_odd,
  input  logic [511:0]          sram_rd_data,

  output logic [SEG_COPIES-1:0] seg_valid,
  output logic [8*(7+4*SP)-1:0] seg_pixels,
  output logic [6:0]            seg_tag
);

  localparam int PIXELS = 7 + 4 * SP;

  // Wide selects and enables take a copy of their control register for every
  // SLICE bits, because a mux costs two loads on its select. The copies are
  // kept through synthesis, which would otherwise merge them back into one.
  localparam int SLICE = 12;
  localparam int DATA_COPIES = (256 + SLICE - 1) / SLICE;
  localparam int SPAN = 8 * (15 + PIXELS);
  localparam int ORDER_COPIES = (SPAN + SLICE - 1) / SLICE;

  // The aligner selects and the segment enables take a copy for every pixel.
  // Synthesis can merge two shift stages, or a stage with the enable, and
  // then a copy pays three loads a bit (34 on a 12-bit slice in run r13), so
  // eight bits with the hold and scan loads still stay at 26.
  localparam int PIXEL_SLICE = 8;
  localparam int PAIR_COPIES = PIXELS + 1;
  localparam int READ_COPIES = 9;

  function automatic int stage_width(input int k);
    return 8 * (PIXELS + (1 << k) - 1);
  endfunction

  function automatic int stage_copies(input int k);
    return stage_width(k) / PIXEL_SLICE;
  endfunction

  // each stage's copies load on two read valid copies, the pair stage on the last
  function automatic int offset_enable(input int k, input int c);
    return 2 * k + ((2 * c < stage_copies(k)) ? 0 : 1);
  endfunction

  // bank addresses of the two groups that hold the segment. The window row
  // is the block's first window row plus the strip row r of the tag, added
  // here in the read address stage rather than counted in the sequencer
  // (doc/spec.rst, Stage budget).
  logic [2:0] group;
  logic [6:0] row;
  logic [7:0] row_even;
  logic [7:0] row_odd;
  logic       odd_needed;

  assign group = ref_rd_col[6:4];
  assign row = ref_rd_row0 + {1'b0, ref_rd_tag[5:0]};
  assign row_odd = {row, 1'b0};
  assign row_even = {row, 1'b0} + {1'b0, row};
  assign odd_needed = group != 3'd4;

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_rd_en <= 4'd0;
    end else begin
      sram_rd_en[0] <= ref_rd_valid[2] & ~ref_rd_window;
      sram_rd_en[1] <= ref_rd_valid[2] & ~ref_rd_window & odd_needed;
      sram_rd_en[2] <= ref_rd_valid[2] & ref_rd_window;
      sram_rd_en[3] <= ref_rd_valid[2] & ref_rd_window & odd_needed;
    end
  end

  always_ff @(posedge clk) begin
    if (ref_rd_valid[0]) begin
      sram_rd_addr_even <= row_even + {6'd0, group[2:1]} + {7'd0, group[0]};
    end
    if (ref_rd_valid[3]) begin
      sram_rd_addr_odd <= row_odd + {6'd0, group[2:1]};
    end
  end

  // request stage beside the SRAM read, then the read stage with the data
  logic [4:0]              request_valid;
  logic [1:0]              request_window;
  logic [1:0]              request_odd_first;
  logic [3:0]              request_offset;
  logic [6:0]              request_tag;
  logic [READ_COPIES-1:0]  read_valid;
  logic [DATA_COPIES-1:0]  read_window;
  logic [ORDER_COPIES-1:0] read_odd_first;
  logic [3:0]              read_offset;
  logic [6:0]              read_tag;

  for (genvar c = 0; c < 5; c++) begin : g_request_valid
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        request_valid[c] <= 1'b0;
      end else begin
        request_valid[c] <= ref_rd_valid[2];
      end
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_request_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (ref_rd_valid[1]) begin
        request_window[c] <= ref_rd_window;
        request_odd_first[c] <= group[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ref_rd_valid[1]) begin
      request_offset <= ref_rd_col[3:0];
      request_tag <= ref_rd_tag;
    end
  end

  for (genvar c = 0; c < READ_COPIES; c++) begin : g_read_valid
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        read_valid[c] <= 1'b0;
      end else begin
        read_valid[c] <= request_valid[4];
      end
    end
  end

  for (genvar c = 0; c < DATA_COPIES; c++) begin : g_read_window
    localparam int HALF = (2 * c < DATA_COPIES) ? 0 : 1;

    (* keep *)
    always_ff @(posedge clk) begin
      if (request_valid[HALF]) begin
        read_window[c] <= request_window[HALF];
      end
    end
  end

  for (genvar c = 0; c < ORDER_COPIES; c++) begin : g_read_odd_first
    localparam int HALF = (2 * c < ORDER_COPIES) ? 0 : 1;

    (* keep *)
    always_ff @(posedge clk) begin
      if (request_valid[2 + HALF]) begin
        read_odd_first[c] <= request_odd_first[HALF];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid[4]) begin
      read_offset <= request_offset;
      read_tag <= request_tag;
    end
  end

  // order the two groups and register them beside the SRAMs, so that the
  // long wire from the SRAM row and the aligner get a cycle each
  logic [255:0]    data;
  logic [255:0]    pair;
  logic [SPAN-1:0] pair_q;

  for (genvar n = 0; n < 256; n++) begin : g_data
    assign data[n] = read_window[n / SLICE] ? sram_rd_data[256 + n] : sram_rd_data[n];
  end

  for (genvar n = 0; n < SPAN; n++) begin : g_pair
    assign pair[n] = read_odd_first[n / SLICE] ? data[(n + 128) % 256] : data[n];
  end

  for (genvar n = SPAN; n < 256; n++) begin : g_pair_unused
    assign pair[n] = 1'b0;
  end

  always_ff @(posedge clk) begin
    pair_q <= pair[SPAN-1:0];
  end

  logic [PAIR_COPIES-1:0]   pair_valid;
  logic [3:0][SPAN/8-1:0]   pair_offset;
  logic [6:0]               pair_tag;

  for (genvar c = 0; c < PAIR_COPIES; c++) begin : g_pair_valid
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        pair_valid[c] <= 1'b0;
      end else begin
        pair_valid[c] <= read_valid[READ_COPIES-1];
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_offset
    for (genvar c = 0; c < stage_copies(k); c++) begin : g_copy
      (* keep *)
      always_ff @(posedge clk) begin
        if (read_valid[offset_enable(k, c)]) begin
          pair_offset[k][c] <= read_offset[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid[READ_COPIES-1]) begin
      pair_tag <= read_tag;
    end
  end

  for (genvar c = 0; c < SEG_COPIES; c++) begin : g_seg_valid
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        seg_valid[c] <= 1'b0;
      end else begin
        seg_valid[c] <= pair_valid[PAIR_COPIES-1];
      end
    end
  end

  // align the segment, first pixel at the LSB, in four shift stages from the
  // largest, each as wide as the stages after it need
  for (genvar k = 0; k < 4; k++) begin : g_stage
    logic [SPAN-1:0] shifted;

    for (genvar n = 0; n < stage_width(k); n++) begin : g_bit
      if (k == 3) begin : g_first
        assign shifted[n] = pair_offset[k][n / PIXEL_SLICE] ? pair_q[n + 64] : pair_q[n];
      end else begin : g_next
        assign shifted[n] = pair_offset[k][n / PIXEL_SLICE] ? g_stage[k+1].shifted[n + 8 * (1 << k)]
                                                             : g_stage[k+1].shifted[n];
      end
    end

    for (genvar n = stage_width(k); n < SPAN; n++) begin : g_unused
      assign shifted[n] = 1'b0;
    end
  end

  for (genvar c = 0; c < PIXELS; c++) begin : g_segment
    always_ff @(posedge clk) begin
      if (pair_valid[c]) begin
        seg_pixels[PIXEL_SLICE*c +: PIXEL_SLICE] <= g_stage[0].shifted[PIXEL_SLICE*c +: PIXEL_SLICE];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid[PAIR_COPIES-1]) begin
      seg_tag <= pair_tag;
    end
  end

endmodule
