`timescale 1ns/1ps

module ICGx2_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic latch_q;
  logic reported;

  // latch, transparent while CLK is low
  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      latch_q = ENA | SE;
    end
  end

  // an unknown latch keeps the gated clock low, because Icarus fires posedge on 0 to x and an x
  // gated clock would reset every register behind the gate whether or not the gate opens
  assign GCLK = CLK & (latch_q === 1'b1);

  // the enable flop beside the gate powers up at 0, every other register at x. The flop is
  // reached upwards through the wrapper type, so no gate instance is missed.
  initial begin
    ifs_clock_gate.enable_q = 1'b0;
    tb_reset_xcheck.gate_count = tb_reset_xcheck.gate_count + 1;
  end

  // after the power-up reset every enable must be known at every clock edge
  initial begin
    reported = 1'b0;
  end

  always @(posedge CLK) begin
    if (tb_reset_xcheck.check_gates && !reported && $isunknown(latch_q)) begin
      tb_reset_xcheck.fail($sformatf("unknown gate enable %m.latch_q at %0.3f ns (%0s)",
                                     $realtime, tb_reset_xcheck.phase));
      reported = 1'b1;
    end
  end

endmodule
