module lane_miter (
  input logic        clk,
  input logic [17:0] seg_valid,
  input logic [87:0] seg_pixels,
  input logic [71:0] coef
);

  logic [15:0] gold_sample;
  logic [15:0] gate_sample;

  gold_ifs_horizontal_lane gold_lane (
    .clk       (clk),
    .seg_valid (seg_valid),
    .seg_pixels(seg_pixels),
    .coef      (coef),
    .sample    (gold_sample)
  );

  // release 1.0's lane has an eighteenth copy that it never read
  ifs_horizontal_lane gate_lane (
    .clk       (clk),
    .seg_valid (seg_valid[16:0]),
    .seg_pixels(seg_pixels),
    .coef      (coef),
    .sample    (gate_sample)
  );

  // radix-4 Booth digits of a pixel, {one, two, negative} of digit i at bits
  // i, 4 + i and 8 + i, and pixel bit 7 as the top digit at bit 12
  function automatic logic [12:0] booth(input logic [7:0] pixel);
    logic [8:0] bits;
    logic [2:0] triple;

    bits = {pixel, 1'b0};
    booth = '0;
    for (int i = 0; i < 4; i++) begin
      triple = bits[2*i +: 3];
      booth[i] = triple[1] ^ triple[0];
      booth[4+i] = (triple == 3'b100) || (triple == 3'b011);
      booth[8+i] = triple[2] & ~(triple[1] & triple[0]);
    end
    booth[12] = pixel[7];
  endfunction

  function automatic int copy_bit(input int c);
    return (c == 0) ? 3 : (c < 3) ? 5 : 7;
  endfunction

  // The segment valid reaches a lane in 18 copies of one register, which
  // agree from the first clock edge on.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (started) begin
      assume (seg_valid == '0 || seg_valid == '1);
    end
  end

  // The taps keep their value until a segment loads new ones, so they start
  // equal, as any power-up value of release 1.0's taps is one it can have.
  always_comb begin
    if (!started) begin
      assume (gold_lane.taps == gate_lane.taps);
    end
    assert (gold_lane.taps == gate_lane.taps);
  end

  // Window pixels written since power-up, by a load or by the shift from a
  // written pixel or from the zero fill above pixel 10; then the tree rows
  // and the sample that follow from a written window.
  logic [10:0] written = '0;
  logic        rows_written = 1'b0;
  logic        sample_written = 1'b0;
  logic [3:0]  cycles = 4'd0;

  always_ff @(posedge clk) begin
    written <= {11{started}} & ({11{seg_valid[0]}} | {1'b1, written[10:1]});
    rows_written <= started && (&written[7:0]);
    sample_written <= started && rows_written;
    if (!started) begin
      cycles <= 4'd0;
    end else if (cycles != 4'd15) begin
      cycles <= cycles + 4'd1;
    end
  end

  always_comb begin
    if (sample_written) begin
      assert (gold_sample == gate_sample);
    end
    if (cycles >= 4'd13) begin
      assert (sample_written);
    end
  end

  // A written pixel is held as the Booth digits of release 1.0's window
  // pixel, and release 1.0's bit copies match the window.
  for (genvar p = 0; p < 11; p++) begin : pixel
    always_comb begin
      if (written[p]) begin
        assert (gate_lane.digits[p] == booth(gold_lane.window[8*p +: 8]));
      end
      if (cycles >= 4'(11 - p)) begin
        assert (written[p]);
      end
    end
  end

  for (genvar t = 0; t < 8; t++) begin : tap
    for (genvar c = 0; c < 5; c++) begin : copy
      always_comb begin
        if (written[t]) begin
          assert (gold_lane.window_copy[t][c] == gold_lane.window[8*t + copy_bit(c)]);
        end
      end
    end
  end

  always_comb begin
    if (rows_written) begin
      assert (gold_lane.tree_rows == gate_lane.tree_rows);
    end
    if (cycles >= 4'd12) begin
      assert (rows_written);
    end
  end

endmodule
