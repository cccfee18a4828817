module ifs_reference_read #(
  parameter int VERT_TAPS = 4,
  localparam int SP = (VERT_TAPS == 8) ? 2 : 1
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  ref_rd_valid,
  input  logic                  ref_rd_window,
  input  logic [6:0]            ref_rd_row,
  input  logic [6:0]            ref_rd_col,
  input  logic [6:0]            ref_rd_tag,

  output logic [3:0]            sram_rd_en,
  output logic [7:0]            sram_rd_addr_even,
  output logic [7:0]            sram_rd_addr_odd,
  input  logic [511:0]          sram_rd_data,

  output logic                  seg_valid,
  output logic [8*(7+4*SP)-1:0] seg_pixels,
  output logic [6:0]            seg_tag
);

  localparam int PIXELS = 7 + 4 * SP;

  // bank addresses of the two groups that hold the segment
  logic [2:0] group;
  logic [7:0] row_even;
  logic [7:0] row_odd;
  logic       odd_needed;

  assign group = ref_rd_col[6:4];
  assign row_odd = {ref_rd_row, 1'b0};
  assign row_even = {ref_rd_row, 1'b0} + {1'b0, ref_rd_row};
  assign odd_needed = group != 3'd4;

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_rd_en <= 4'd0;
    end else begin
      sram_rd_en[0] <= ref_rd_valid & ~ref_rd_window;
      sram_rd_en[1] <= ref_rd_valid & ~ref_rd_window & odd_needed;
      sram_rd_en[2] <= ref_rd_valid & ref_rd_window;
      sram_rd_en[3] <= ref_rd_valid & ref_rd_window & odd_needed;
    end
  end

  always_ff @(posedge clk) begin
    if (ref_rd_valid) begin
      sram_rd_addr_even <= row_even + {6'd0, group[2:1]} + {7'd0, group[0]};
      sram_rd_addr_odd <= row_odd + {6'd0, group[2:1]};
    end
  end

  // request stage beside the SRAM read, then the read stage with the data
  logic       request_valid;
  logic       request_window;
  logic       request_odd_first;
  logic [3:0] request_offset;
  logic [6:0] request_tag;
  logic       read_valid;
  logic       read_window;
  logic       read_odd_first;
  logic [3:0] read_offset;
  logic [6:0] read_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      request_valid <= ref_rd_valid;
      read_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ref_rd_valid) begin
      request_window <= ref_rd_window;
      request_odd_first <= group[0];
      request_offset <= ref_rd_col[3:0];
      request_tag <= ref_rd_tag;
    end
    if (request_valid) begin
      read_window <= request_window;
      read_odd_first <= request_odd_first;
      read_offset <= request_offset;
      read_tag <= request_tag;
    end
  end

  // order the two groups and register them beside the SRAMs, so that the
  // long wire from the SRAM row and the aligner get a cycle each
  localparam int SPAN = 8 * (15 + PIXELS);

  logic [127:0]    data_even;
  logic [127:0]    data_odd;
  logic [255:0]    pair;
  logic [SPAN-1:0] pair_q;
  logic            pair_valid;
  logic [3:0]      pair_offset;
  logic [6:0]      pair_tag;

  assign data_even = read_window ? sram_rd_data[2*128 +: 128] : sram_rd_data[0 +: 128];
  assign data_odd = read_window ? sram_rd_data[3*128 +: 128] : sram_rd_data[1*128 +: 128];
  assign pair = read_odd_first ? {data_even, data_odd} : {data_odd, data_even};

  always_ff @(posedge clk) begin
    pair_q <= pair[SPAN-1:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
      seg_valid <= 1'b0;
    end else begin
      pair_valid <= read_valid;
      seg_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      pair_offset <= read_offset;
      pair_tag <= read_tag;
    end
  end

  // align the segment, first pixel at the LSB
  always_ff @(posedge clk) begin
    if (pair_valid) begin
      seg_pixels <= pair_q[8*pair_offset +: 8*PIXELS];
      seg_tag <= pair_tag;
    end
  end

endmodule
