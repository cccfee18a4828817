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

  // read data comes straight from the macro pins
  ifs_sram_128x64_2p memory (
    .clk  (clk),
    .wen  (wen),
    .waddr(waddr),
    .wmask(wmask),
    .wdata(wdata),
    .ren  (ren),
    .raddr(raddr),
    .rdata(rdata)
  );

  // fields written in each row word since field 0 began its current use;
  // only the assertion reads them
  logic [3:0] written [128];
  logic [3:0] write_fields;

  for (genvar f = 0; f < 4; f++) begin : field
    assign write_fields[f] = wen && (&wmask[16*f +: 16]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int word = 0; word < 128; word++) begin
        written[word] <= 4'd0;
      end
    end else if (write_fields[0]) begin
      written[waddr] <= write_fields;
    end else if (wen) begin
      written[waddr] <= written[waddr] | write_fields;
    end
  end

  always @(posedge clk) begin
    if (!rst && ren) begin
      assert (written[raddr] == 4'hf);
    end
  end

endmodule
