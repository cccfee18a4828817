module ifs_source_select #(
  parameter int VERT_TAPS = 4,
  localparam int SP = (VERT_TAPS == 8) ? 2 : 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             src_rd_en,
  input  logic             src_rd_buffer,
  input  logic [1:0]       src_rd_slice,
  input  logic [255:0]     src_rd_data,
  output logic [32*SP-1:0] src_pixels
);

  logic       read_valid;
  logic       read_buffer;
  logic [1:0] read_slice;

  // the SRAM reads at the edge that registers the request
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= src_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    if (src_rd_en) begin
      read_buffer <= src_rd_buffer;
      read_slice <= src_rd_slice;
    end
  end

  // slice in units of four pixels, held for the whole output row
  logic [127:0] word;

  assign word = read_buffer ? src_rd_data[255:128] : src_rd_data[127:0];

  always_ff @(posedge clk) begin
    if (read_valid) begin
      src_pixels <= word[32*read_slice +: 32*SP];
    end
  end

endmodule
