module ifs_clock_gate (
  input  logic clk,
  input  logic rst,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  logic enable_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= enable;
    end
  end

  // reset opens the gate so that gated registers see their reset edges
  ICGx2_ASAP7_75t_L gate (
    .GCLK(gclk),
    .ENA (enable_q | rst),
    .SE  (test_enable),
    .CLK (clk)
  );

endmodule
