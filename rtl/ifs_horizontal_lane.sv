module ifs_horizontal_lane (
  input  logic        clk,
  input  logic [16:0] seg_valid,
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
  // ifs_lane_control, shared by every lane. The window is held as the radix-4
  // Booth digits of its eleven pixels, recoded as the segment loads, so that
  // the tree stage starts from the digits. Each pixel's digits and each slice
  // of twelve tap bits load on their own copy of the segment valid.
  localparam int PIXELS = 11;

  // digit i of a pixel is {one, two, negative} at bits i, 4 + i and 8 + i,
  // and bit 12 is the top digit, which is pixel bit 7 alone
  function automatic logic [12:0] recode(input logic [7:0] pixel);
    logic [8:0]  pixel_bits;
    logic [2:0]  triple;
    logic [12:0] code;

    pixel_bits = {pixel, 1'b0};
    for (int i = 0; i < 4; i++) begin
      triple = pixel_bits[2*i +: 3];
      code[i] = triple[1] ^ triple[0];
      code[4+i] = (triple == 3'b100) || (triple == 3'b011);
      code[8+i] = triple[2] & ~(triple[1] & triple[0]);
    end
    code[12] = pixel[7];
    return code;
  endfunction

  function automatic int digit_copy(input int pixel);
    return (pixel < 8) ? pixel : 6 + pixel;
  endfunction

  logic [PIXELS-1:0][12:0] digits;
  logic [71:0]             taps;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PIXELS; p++) begin
      if (seg_valid[digit_copy(p)]) begin
        digits[p] <= recode(seg_pixels[8*p +: 8]);
      end else if (p < PIXELS - 1) begin
        digits[p] <= digits[p+1];
      end else begin
        digits[p] <= '0;
      end
    end
    for (int s = 0; s < 6; s++) begin
      if (seg_valid[8+s]) begin
        taps[12*s +: 12] <= coef[12*s +: 12];
      end
    end
  end

  // booth rows, digits from the window and multiples from the taps
  logic [ROWS*WIDTH-1:0]       product_rows;
  logic [SPLIT_ROWS*WIDTH-1:0] split_next;
  logic [SPLIT_ROWS*WIDTH-1:0] tree_rows;
  logic [2*WIDTH-1:0]          final_rows;

  for (genvar t = 0; t < TAPS; t++) begin : tap
    logic [10:0] multiple;
    logic [3:0]  one;
    logic [3:0]  two;
    logic [3:0]  negative;
    logic [8:0]  top_product;

    assign multiple = {{2{taps[9*t+8]}}, taps[9*t +: 9]};
    assign one = digits[t][3:0];
    assign two = digits[t][7:4];
    assign negative = digits[t][11:8];

    for (genvar i = 0; i < 4; i++) begin : digit
      logic [10:0] magnitude;
      logic [10:0] product;

      assign magnitude = ({11{one[i]}} & multiple) | ({11{two[i]}} & {multiple[9:0], 1'b0});
      assign product = magnitude ^ {11{negative[i]}};

      if (i == 0) begin : first_row
        assign product_rows[(5*t)*WIDTH +: WIDTH] = WIDTH'({~product[10], product[9:0]});
      end else begin : next_row
        assign product_rows[(5*t+i)*WIDTH +: WIDTH] =
            WIDTH'({~product[10], product[9:0], 1'b0, negative[i-1]} << (2 * i - 2));
      end
    end

    // the top digit is pixel bit 7 alone and never negative
    assign top_product = {9{digits[t][12]}} & taps[9*t +: 9];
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

  // Final add as a Kogge-Stone prefix of five levels. The level wires that
  // are read are kept, because synthesis otherwise trades the depth back for
  // area once its own delay estimate meets the period, and the lane write
  // stage then had twelve cells after its first carry-save level. The
  // carry out of bit 18 leaves the 19-bit sum, and the propagate of level l
  // is read only from bit 2^l up, so neither is built.
  localparam int PREFIX_LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] half_sum;
  (* keep *) logic [PREFIX_LEVELS:0][WIDTH-2:0] prefix_generate;
  logic [PREFIX_LEVELS-1:0][WIDTH-2:0] prefix_propagate;
  logic [15:0]      rounded;
  logic [2:0]       unused_fraction;

  assign half_sum = final_rows[WIDTH-1:0] ^ final_rows[2*WIDTH-1:WIDTH];
  assign prefix_generate[0] = final_rows[WIDTH-2:0] & final_rows[2*WIDTH-2:WIDTH];

  for (genvar l = 0; l < PREFIX_LEVELS; l++) begin : span
    localparam int LOW = 1 << l;
    (* keep *) logic [WIDTH-2:LOW] propagate;

    if (l == 0) begin : first
      assign propagate = half_sum[WIDTH-2:1];
    end else begin : next
      assign propagate = span[l-1].propagate[WIDTH-2:LOW] & span[l-1].propagate[WIDTH-2-LOW/2:LOW/2];
    end

    assign prefix_propagate[l] = {propagate, LOW'(0)};
  end

  for (genvar l = 1; l <= PREFIX_LEVELS; l++) begin : prefix
    localparam int DISTANCE = 1 << (l - 1);

    for (genvar i = 0; i < WIDTH - 1; i++) begin : node
      if (i < DISTANCE) begin : pass
        assign prefix_generate[l][i] = prefix_generate[l-1][i];
      end else begin : combine
        assign prefix_generate[l][i] = prefix_generate[l-1][i]
                                     | (prefix_propagate[l-1][i] & prefix_generate[l-1][i-DISTANCE]);
      end
    end
  end

  assign {rounded, unused_fraction} = half_sum ^ {prefix_generate[PREFIX_LEVELS], 1'b0};

  always_ff @(posedge clk) begin
    sample <= rounded;
  end

endmodule
