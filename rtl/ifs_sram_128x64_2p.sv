module ifs_sram_128x64_2p (
  input  logic        clk,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wmask,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  fakeregfile_128x64 regfile (
    .rclk     (clk),
    .wclk     (clk),
    .wen_in   (wen),
    .ren_in   (ren),
    .raddr_in (raddr),
    .waddr_in (waddr),
    .wdata_in (wdata),
    .wmask_in (wmask),
    .rdata_out(rdata)
  );

endmodule
