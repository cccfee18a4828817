module ifs_horizontal_lane (
  input  logic        clk,
  input  logic [17:0] seg_valid,
  input  logic [87:0] seg_pixels,
  input  logic [71:0] coef,
  output logic [15:0] sample
);

  // the sample is bits 18:3 of the sum, so the sum is kept modulo 2^19
  localparam int WIDTH = 19;
  localparam int TAPS = 8;
  localparam int ROWS = 5 * TAPS + 1;
  localparam int SPLIT = 5;

  // each booth row of a tap carries an inverted sign bit that adds 2^(10+2i)
  // for rows 0 to 3 and 2^16 for the top row; the constant row takes these
  // off for all taps and adds the rounding term 2^14 + 4
  localparam int SIGN_BIAS = TAPS * (2**10 + 2**12 + 2**14 + 2**16 + 2**16);
  localparam logic [WIDTH-1:0] CONSTANT_ROW = WIDTH'(2**14 + 4 - SIGN_BIAS);

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int level;
    level = 0;
    while (rows_at(level) > 2) begin
      level = level + 1;
    end
    return level;
  endfunction

  localparam int LEVELS = level_count();
  localparam int SPLIT_ROWS = rows_at(SPLIT);

  // segment and taps; the column sequence and the write control are in
  // ifs_lane_control, shared by every lane. Each slice of eleven window bits
  // or twelve tap bits loads on its own copy of the segment valid.
  logic [87:0] window;
  logic [87:0] window_next;
  logic [71:0] taps;

  assign window_next = {8'd0, window[87:8]};

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (seg_valid[s]) begin
        window[11*s +: 11] <= seg_pixels[11*s +: 11];
      end else begin
        window[11*s +: 11] <= window_next[11*s +: 11];
      end
    end
    for (int s = 0; s < 6; s++) begin
      if (seg_valid[8+s]) begin
        taps[12*s +: 12] <= coef[12*s +: 12];
      end
    end
  end

  // The odd pixel bits each feed two digits, so every tap has copies of
  // them: bit 3 for digit 2, bit 5 for each half of digit 3 and bit 7 for
  // each half of the top digit. They load on segment valid copies 14 to 17.
  function automatic int copy_bit(input int c);
    return (c == 0) ? 3 : (c < 3) ? 5 : 7;
  endfunction

  logic [TAPS-1:0][4:0] window_copy;

  for (genvar t = 0; t < TAPS; t++) begin : window_copy_tap
    for (genvar c = 0; c < 5; c++) begin : window_copy_bit
      localparam int N = 8 * t + copy_bit(c);

      (* keep *)
      always_ff @(posedge clk) begin
        if (seg_valid[14 + (5 * t + c) / 10]) begin
          window_copy[t][c] <= seg_pixels[N];
        end else begin
          window_copy[t][c] <= window_next[N];
        end
      end
    end
  end

  // booth rows, digits taken from the pixels and multiples from the taps
  logic [ROWS*WIDTH-1:0]       product_rows;
  logic [SPLIT_ROWS*WIDTH-1:0] split_next;
  logic [SPLIT_ROWS*WIDTH-1:0] tree_rows;
  logic [2*WIDTH-1:0]          final_rows;

  for (genvar t = 0; t < TAPS; t++) begin : tap
    logic [7:0]  pixel;
    logic [8:0]  pixel_bits;
    logic [10:0] multiple;
    logic [3:0]  negative;
    logic [8:0]  top_product;

    assign pixel = window[8*t +: 8];
    assign pixel_bits = {pixel, 1'b0};
    assign multiple = {{2{taps[9*t+8]}}, taps[9*t +: 9]};

    for (genvar i = 0; i < 4; i++) begin : digit
      logic [2:0]  triple;
      logic [2:0]  triple_upper;
      logic        one;
      logic        two;
      logic        one_upper;
      logic        two_upper;
      logic        negative_upper;
      logic [10:0] magnitude;
      logic [10:0] product;

      // bits 10:6 of digit 3 come from the second copy of pixel bit 5
      if (i == 3) begin : high_digit
        assign triple = {pixel_bits[8:7], window_copy[t][1]};
        assign triple_upper = {pixel_bits[8:7], window_copy[t][2]};
      end else if (i == 2) begin : middle_digit
        assign triple = {pixel_bits[6:5], window_copy[t][0]};
        assign triple_upper = triple;
      end else begin : low_digit
        assign triple = pixel_bits[2*i +: 3];
        assign triple_upper = triple;
      end

      assign one = triple[1] ^ triple[0];
      assign two = (triple == 3'b100) || (triple == 3'b011);
      assign negative[i] = triple[2] & ~(triple[1] & triple[0]);
      assign one_upper = triple_upper[1] ^ triple_upper[0];
      assign two_upper = (triple_upper == 3'b100) || (triple_upper == 3'b011);
      assign negative_upper = triple_upper[2] & ~(triple_upper[1] & triple_upper[0]);
      assign magnitude[5:0] = ({6{one}} & multiple[5:0]) | ({6{two}} & {multiple[4:0], 1'b0});
      assign magnitude[10:6] = ({5{one_upper}} & multiple[10:6]) | ({5{two_upper}} & multiple[9:5]);
      assign product = magnitude ^ {{5{negative_upper}}, {6{negative[i]}}};

      if (i == 0) begin : first_row
        assign product_rows[(5*t)*WIDTH +: WIDTH] = WIDTH'({~product[10], product[9:0]});
      end else begin : next_row
        assign product_rows[(5*t+i)*WIDTH +: WIDTH] =
            WIDTH'({~product[10], product[9:0], 1'b0, negative[i-1]} << (2 * i - 2));
      end
    end

    // the top digit is pixel bit 7 alone and never negative
    assign top_product = {{4{window_copy[t][4]}}, {5{window_copy[t][3]}}} & taps[9*t +: 9];
    assign product_rows[(5*t+4)*WIDTH +: WIDTH] =
        WIDTH'({~top_product[8], top_product[7:0], 1'b0, negative[3]} << 6);
  end

  assign product_rows[(ROWS-1)*WIDTH +: WIDTH] = CONSTANT_ROW;

  // carry-save reduction, registered after SPLIT levels
  for (genvar l = 0; l < LEVELS; l++) begin : level
    localparam int IN_ROWS = rows_at(l);
    localparam int OUT_ROWS = rows_at(l + 1);
    logic [IN_ROWS*WIDTH-1:0]  operand;
    logic [OUT_ROWS*WIDTH-1:0] result;

    if (l == 0) begin : first
      assign operand = product_rows;
    end else if (l == SPLIT) begin : registered
      assign operand = tree_rows;
    end else begin : chained
      assign operand = level[l-1].result;
    end

    for (genvar g = 0; g < IN_ROWS / 3; g++) begin : adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] carry;

      assign a = operand[(3*g)*WIDTH +: WIDTH];
      assign b = operand[(3*g+1)*WIDTH +: WIDTH];
      assign c = operand[(3*g+2)*WIDTH +: WIDTH];
      assign carry = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0])
                   | (b[WIDTH-2:0] & c[WIDTH-2:0]);
      assign result[(2*g)*WIDTH +: WIDTH] = a ^ b ^ c;
      assign result[(2*g+1)*WIDTH +: WIDTH] = {carry, 1'b0};
    end

    for (genvar r = 0; r < IN_ROWS % 3; r++) begin : pass
      assign result[(2*(IN_ROWS/3)+r)*WIDTH +: WIDTH] = operand[(3*(IN_ROWS/3)+r)*WIDTH +: WIDTH];
    end
  end

  assign split_next = level[SPLIT-1].result;
  assign final_rows = level[LEVELS-1].result;

  always_ff @(posedge clk) begin
    tree_rows <= split_next;
  end

  // final add as a Kogge-Stone parallel prefix: log2(19) = 5 levels of
  // generate and propagate terms, written out so that synthesis keeps the
  // depth that the lane write stage budgets for (doc/spec.rst, Stage budget)
  function automatic logic [WIDTH-1:0] prefix_add(input logic [WIDTH-1:0] a,
                                                  input logic [WIDTH-1:0] b);
    logic [WIDTH-1:0] generate_bits;
    logic [WIDTH-1:0] propagate_bits;
    logic [WIDTH-1:0] generate_next;
    logic [WIDTH-1:0] propagate_next;
    logic [WIDTH-1:0] half_sum;

    half_sum = a ^ b;
    generate_bits = a & b;
    propagate_bits = half_sum;
    for (int distance = 1; distance < WIDTH; distance = 2 * distance) begin
      generate_next = generate_bits;
      propagate_next = propagate_bits;
      for (int i = distance; i < WIDTH; i++) begin
        generate_next[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i-distance]);
        propagate_next[i] = propagate_bits[i] & propagate_bits[i-distance];
      end
      generate_bits = generate_next;
      propagate_bits = propagate_next;
    end
    return half_sum ^ {generate_bits[WIDTH-2:0], 1'b0};
  endfunction

  logic [15:0] rounded;
  logic [2:0]  unused_fraction;

  assign {rounded, unused_fraction} = prefix_add(final_rows[WIDTH-1:0], final_rows[2*WIDTH-1:WIDTH]);

  always_ff @(posedge clk) begin
    sample <= rounded;
  end

endmodule
