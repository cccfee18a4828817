module ifs_clock_gate #(
  parameter bit REGISTERED = 1'b1
) (
  input  logic clk,
  input  logic rst,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  logic enable_q;
  logic gate_enable;

  if (REGISTERED) begin : g_registered
    always_ff @(posedge clk) begin
      if (rst) begin
        enable_q <= 1'b0;
      end else begin
        enable_q <= enable;
      end
    end

    assign gate_enable = enable_q;
  end else begin : g_direct
    assign gate_enable = enable;
  end

  // reset opens the gate so that gated registers see their reset edges
  ICGx2_ASAP7_75t_L gate (
    .GCLK(gclk),
    .ENA (gate_enable | rst),
    .SE  (test_enable),
    .CLK (clk)
  );

endmodule
