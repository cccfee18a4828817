`timescale 1ns/1ps

module ICGx2_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic latch_q;

  always_latch begin
    if (!CLK) begin
      latch_q <= ENA | SE;
    end
  end

  assign GCLK = CLK & latch_q;

endmodule
