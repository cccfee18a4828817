module ifs_source_select #(
  parameter int VERT_TAPS = 4,
  parameter int COPIES = 1,
  localparam int SP = (VERT_TAPS == 8) ? 2 : 1
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         src_rd_en,
  input  logic                         src_rd_buffer,
  input  logic [1:0]                   src_rd_slice,
  input  logic [255:0]                 src_rd_data,
  output logic [COPIES-1:0][32*SP-1:0] src_pixels
);

  // The buffer select and the pixel enable are copied for every SLICE bits
  // that they steer, and the pixels for every pair of engines.
  localparam int SLICE = 12;
  localparam int BUFFER_COPIES = (128 + SLICE - 1) / SLICE;
  localparam int VALID_COPIES = (COPIES * 32 * SP + SLICE - 1) / SLICE;

  logic [VALID_COPIES-1:0]  read_valid;
  logic [BUFFER_COPIES-1:0] read_buffer;
  logic [1:0]               read_slice;

  // the SRAM reads at the edge that registers the request
  for (genvar c = 0; c < VALID_COPIES; c++) begin : g_read_valid
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        read_valid[c] <= 1'b0;
      end else begin
        read_valid[c] <= src_rd_en;
      end
    end
  end

  for (genvar c = 0; c < BUFFER_COPIES; c++) begin : g_read_buffer
    (* keep *)
    always_ff @(posedge clk) begin
      if (src_rd_en) begin
        read_buffer[c] <= src_rd_buffer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (src_rd_en) begin
      read_slice <= src_rd_slice;
    end
  end

  // slice in units of four pixels, held for the whole output row
  logic [127:0]    word;
  logic [32*SP-1:0] pixels;

  for (genvar n = 0; n < 128; n++) begin : g_word
    assign word[n] = read_buffer[n / SLICE] ? src_rd_data[128 + n] : src_rd_data[n];
  end

  assign pixels = word[32*read_slice +: 32*SP];

  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    for (genvar n = 0; n < 32 * SP; n++) begin : g_bit
      (* keep *)
      always_ff @(posedge clk) begin
        if (read_valid[(32 * SP * c + n) / SLICE]) begin
          src_pixels[c][n] <= pixels[n];
        end
      end
    end
  end

endmodule
