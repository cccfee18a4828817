module ifs_transpose_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wmask,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  ifs_sram_128x64_2p u_sram (
    .clk  (clk),
    .wen  (wen),
    .waddr(waddr),
    .wmask(wmask),
    .wdata(wdata),
    .ren  (ren),
    .raddr(raddr),
    .rdata(rdata)
  );

  // fields written since the row's current use began; read only by the
  // assertion, so synthesis removes it
  logic [3:0] written [128];
  logic [3:0] field_written;

  for (genvar f = 0; f < 4; f++) begin : field
    assign field_written[f] = wmask[16*f];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int a = 0; a < 128; a++) begin
        written[a] <= 4'd0;
      end
    end else if (wen) begin
      if (field_written[0]) begin
        written[waddr] <= field_written;
      end else begin
        written[waddr] <= written[waddr] | field_written;
      end
    end
  end

  // no row word is read before its four samples are in
  always_ff @(posedge clk) begin
    if (!rst && ren) begin
      assert (written[raddr] == 4'hf);
    end
  end

endmodule
