module ifs_sram_256x128 (
  input  logic         clk,
  input  logic         wr_en,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,
  input  logic         rd_en,
  input  logic [7:0]   rd_addr,
  output logic [127:0] rd_data
);

  logic [7:0] addr;

  assign addr = wr_en ? wr_addr : rd_addr;

  fakeram_256x128 ram (
    .rd_out (rd_data),
    .addr_in(addr),
    .we_in  (wr_en),
    .wd_in  (wr_data),
    .clk    (clk),
    .ce_in  (wr_en | rd_en)
  );

  // single port
  always @(posedge clk) begin
    assert (!(wr_en && rd_en));
  end

endmodule
