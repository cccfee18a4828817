module ifs_vertical_engine #(
  parameter int VERT_TAPS = 4,
  localparam int SP = (VERT_TAPS == 8) ? 2 : 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [64*SP-1:0] rdata,
  input  logic             tap_valid,
  input  logic [3:0][2:0]  tap_index,
  input  logic             tap_phase,
  input  logic             tap_job_first,
  input  logic             tap_job_last,
  input  logic [71:0]      coef,
  input  logic [32*SP-1:0] src_pixels,
  output logic             res_valid,
  output logic [36*SP-1:0] res_row,
  output logic             res_job_first,
  output logic             res_job_last
);

  localparam int PH = (VERT_TAPS == 2) ? 2 : 1;
  localparam int LANES = VERT_TAPS;
  localparam int COLUMNS = 4 * SP;
  localparam int DIGITS = 5;
  localparam int WIDTH = 22;
  localparam int LATENCY = 9;
  localparam int PAIRS = (LANES + 1) / 2;

  // every digit row but the top one carries an inverted sign bit at 14 + 2i,
  // which adds 2^14 + 2^16 + 2^18 + 2^20 a tap; the load value takes eight
  // taps of it off together with the offset of the vertical sum
  localparam int SUM_OFFSET = 2**10 - 2**18;
  localparam int SIGN_BIAS = 8 * (2**14 + 2**16 + 2**18 + 2**20);
  localparam logic [WIDTH-1:0] LOAD_BASE = WIDTH'(SUM_OFFSET - SIGN_BIAS);

  // booth digits of the current tap
  logic [8:0]        tap_coef;
  logic [10:0]       tap_bits;
  logic [DIGITS-1:0] digit_one;
  logic [DIGITS-1:0] digit_two;
  logic [DIGITS-1:0] digit_negative;
  logic [3:0]        top_negative_count;

  // the coefficient select in four groups of bits (1:0, 3:2, 6:4, 8:7), each
  // on its own copy of the tap index
  for (genvar b = 0; b < 9; b++) begin : coef_bit
    localparam int GROUP = (b < 4) ? b / 2 : (b < 7) ? 2 : 3;

    logic [7:0] column;

    for (genvar t = 0; t < 8; t++) begin : tap
      assign column[t] = coef[9*t + b];
    end

    assign tap_coef[b] = column[tap_index[GROUP]];
  end

  assign tap_bits = {tap_coef[8], tap_coef, 1'b0};

  for (genvar i = 0; i < DIGITS; i++) begin : encode
    logic [2:0] triple;

    assign triple = tap_bits[2*i +: 3];
    assign digit_one[i] = triple[1] ^ triple[0];
    assign digit_two[i] = (triple == 3'b100) || (triple == 3'b011);
    assign digit_negative[i] = triple[2] & ~(triple[1] & triple[0]);
  end

  // the top digit has no free slot for the +1 of its negation, so taps of
  // -129 and below are counted and the count goes into the load value
  always_comb begin
    top_negative_count = '0;
    for (int t = 0; t < 8; t++) begin
      top_negative_count = top_negative_count + {3'd0, coef[9*t+8] & ~coef[9*t+7]};
    end
  end

  // read stage, registered with the read address. The digit registers are
  // copied for each lane (one and negative) or pair of lanes (two), and the
  // first-tap flag for each half of a lane's sum select and for its carry
  // select.
  logic [PH-1:0][DIGITS-1:0]              next_one;
  logic [PH-1:0][DIGITS-1:0]              next_two;
  logic [LANES-1:0][PH-1:0][DIGITS-1:0]   booth_one;
  logic [PAIRS-1:0][PH-1:0][DIGITS-1:0]   booth_two;
  logic [LANES-1:0][DIGITS-1:0]           booth_negative;
  logic [DIGITS-2:0]                      booth_sign;
  logic [3:0]                             read_top_count;
  logic                                   read_valid;
  logic [3*LANES-1:0]                     read_first;
  logic                                   read_last;
  logic                      read_phase;
  logic                      row_job_first;
  logic                      row_job_last;

  for (genvar k = 0; k < PH; k++) begin : phase_select
    logic enable;

    assign enable = tap_valid && (PH == 1 || tap_phase == 1'(k));
    assign next_one[k] = {DIGITS{enable}} & digit_one;
    assign next_two[k] = {DIGITS{enable}} & digit_two;
  end

  for (genvar c = 0; c < PAIRS; c++) begin : g_booth_pair
    (* keep *)
    always_ff @(posedge clk) begin
      booth_two[c] <= next_two;
    end
  end

  for (genvar c = 0; c < LANES; c++) begin : g_booth_lane
    (* keep *)
    always_ff @(posedge clk) begin
      booth_one[c] <= next_one;
      booth_negative[c] <= {DIGITS{tap_valid}} & digit_negative;
    end
  end

  always_ff @(posedge clk) begin
    booth_sign <= {(DIGITS-1){tap_valid}} & ~digit_negative[DIGITS-2:0];
    read_top_count <= top_negative_count;
    read_phase <= tap_phase;
    if (tap_valid && tap_index[0] == 3'd0 && (PH == 1 || !tap_phase)) begin
      row_job_first <= tap_job_first;
      row_job_last <= tap_job_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_last <= 1'b0;
    end else begin
      read_valid <= tap_valid;
      read_last <= tap_valid && tap_index[0] == 3'd7;
    end
  end

  for (genvar c = 0; c < 3 * LANES; c++) begin : g_read_first
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        read_first[c] <= 1'b0;
      end else begin
        read_first[c] <= tap_valid && tap_index[0] == 3'd0;
      end
    end
  end

  logic [WIDTH-1:0] load_value;

  assign load_value = LOAD_BASE + {10'd0, read_top_count, 8'd0};

  // accumulate stage control, with a copy of the done flag for each lane's
  // residual enables
  logic [LANES-1:0]        accum_done;
  logic                    accum_final;
  logic                    accum_phase;
  logic                    accum_job_first;
  logic                    accum_job_last;
  logic                    row_complete;
  logic [COLUMNS-1:0][8:0] residual;

  assign row_complete = read_valid && read_last && (PH == 1 || read_phase);

  always_ff @(posedge clk) begin
    if (rst) begin
      accum_final <= 1'b0;
    end else begin
      accum_final <= row_complete;
    end
  end

  for (genvar c = 0; c < LANES; c++) begin : g_accum_done
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        accum_done[c] <= 1'b0;
      end else begin
        accum_done[c] <= read_valid && read_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    accum_phase <= read_phase;
    if (row_complete) begin
      accum_job_first <= row_job_first;
      accum_job_last <= row_job_last;
    end
  end

  // Source pixels, registered beside the engine. src_pixels holds a row for
  // 8*PH cycles from the second cycle after its read is issued, so the copy
  // taken a cycle before each residual write is the row being written. The
  // two engines on one src_pixels copy run on different back-end gates, so
  // their copies stay apart; the keep holds them apart on a common clock too.
  logic [32*SP-1:0] source_local;

  (* keep *)
  always_ff @(posedge clk) begin
    source_local <= src_pixels;
  end

  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] a,
                                                   input logic [WIDTH-1:0] b,
                                                   input logic [WIDTH-1:0] c);
    logic [WIDTH-1:0] sum;
    logic [WIDTH-2:0] carry;
    sum = a ^ b ^ c;
    carry = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0])
          | (b[WIDTH-2:0] & c[WIDTH-2:0]);
    return {carry, 1'b0, sum};
  endfunction

  // column lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : lane_tree
    logic [PH-1:0][14:0]          sample;
    logic [DIGITS-1:0][WIDTH-1:0] row;
    logic [WIDTH-1:0]             sum_in;
    logic [WIDTH-1:0]             carry_in;
    logic [WIDTH-1:0]             level1_sum_a;
    logic [WIDTH-1:0]             level1_carry_a;
    logic [WIDTH-1:0]             level1_sum_b;
    logic [WIDTH-1:0]             level1_carry_b;
    logic [WIDTH-1:0]             level2_sum;
    logic [WIDTH-1:0]             level2_carry;
    logic [WIDTH-1:0]             level3_sum;
    logic [WIDTH-1:0]             level3_carry;
    logic [WIDTH-1:0]             level4_sum;
    logic [WIDTH-1:0]             level4_carry;
    logic [WIDTH-1:0]             accum_sum;
    logic [WIDTH-1:0]             accum_carry;
    logic [WIDTH-1:0]             total;
    logic [WIDTH-1:0]             inverse_sum;
    logic [WIDTH-1:0]             inverse_carry;
    logic [WIDTH-1:0]             fold_sum;
    logic [WIDTH-1:0]             fold_major;
    logic [WIDTH-1:0]             fold_carry;
    logic [WIDTH:0]               folded;
    logic [8:0]                   source_high;
    logic [7:0]                   source;
    logic [8:0]                   difference;

    // samples are 263 to 7913, so bits 15:13 of a field are never used
    for (genvar k = 0; k < PH; k++) begin : field
      assign sample[k] = {1'b0, rdata[16*(lane*PH+k) +: 13], 1'b0};
    end

    // partial products; the +1 of a negative digit fills the empty low bits
    // of the next row
    for (genvar i = 0; i < DIGITS; i++) begin : digit
      logic [13:0] select;
      logic [14:0] product;

      if (PH == 2) begin : paired
        assign select = ({14{booth_one[lane][0][i]}} & sample[0][14:1])
                      | ({14{booth_two[lane/2][0][i]}} & sample[0][13:0])
                      | ({14{booth_one[lane][1][i]}} & sample[1][14:1])
                      | ({14{booth_two[lane/2][1][i]}} & sample[1][13:0]);
      end else begin : single
        assign select = ({14{booth_one[lane][0][i]}} & sample[0][14:1])
                      | ({14{booth_two[lane/2][0][i]}} & sample[0][13:0]);
      end

      if (i < DIGITS - 1) begin : signed_row
        assign product = {booth_sign[i], select ^ {14{booth_negative[lane][i]}}};
      end else begin : top_row
        assign product = {1'b0, select ^ {14{booth_negative[lane][i]}}};
      end

      if (i == 0) begin : first_row
        assign row[i] = WIDTH'(product);
      end else begin : next_row
        assign row[i] = WIDTH'({product, 1'b0, booth_negative[lane][i-1]} << (2 * i - 2));
      end
    end

    assign sum_in = {read_first[3*lane+1] ? load_value[WIDTH-1:11] : accum_sum[WIDTH-1:11],
                     read_first[3*lane] ? load_value[10:0] : accum_sum[10:0]};
    assign carry_in = read_first[3*lane+2] ? '0 : accum_carry;

    // 7:2 carry-save compression in four full-adder levels
    assign {level1_carry_a, level1_sum_a} = compress(row[0], row[1], row[2]);
    assign {level1_carry_b, level1_sum_b} = compress(row[3], row[4], sum_in);
    assign {level2_carry, level2_sum} = compress(level1_sum_a, level1_carry_a, level1_sum_b);
    assign {level3_carry, level3_sum} = compress(level2_sum, level2_carry, level1_carry_b);
    assign {level4_carry, level4_sum} = compress(level3_sum, level3_carry, carry_in);

    always_ff @(posedge clk) begin
      accum_sum <= level4_sum;
      accum_carry <= level4_carry;
    end

    // Round, clip and subtract from the source, side by side. The rounded
    // prediction is total[21:11], read as a signed 11-bit value and clipped
    // to 0..255. Unclipped, total[21:19] is zero and source - total[18:11] is
    // bits 19:11 of source * 2^11 + (2^11 - 1) - total, that is of
    // {source, 11'h7ff} + ~accum_sum + ~accum_carry + 2, one carry-save level
    // and one add whose +2 enters as the carry row's free low bit and as a
    // carry in. The clip flags from total's top bits then choose between
    // that, source - 0 and source - 255.
    if (PH == 2) begin : paired_source
      assign source = accum_phase ? source_local[8*(2*lane+1) +: 8] : source_local[8*(2*lane) +: 8];
    end else begin : single_source
      assign source = source_local[8*lane +: 8];
    end

    assign total = accum_sum + accum_carry;
    assign inverse_sum = ~accum_sum;
    assign inverse_carry = ~accum_carry;
    assign fold_sum = WIDTH'({source, 11'h7ff}) ^ inverse_sum ^ inverse_carry;
    assign fold_major = (WIDTH'({source, 11'h7ff}) & inverse_sum)
                      | (WIDTH'({source, 11'h7ff}) & inverse_carry)
                      | (inverse_sum & inverse_carry);
    assign fold_carry = {fold_major[WIDTH-2:0], 1'b1};
    assign folded = {fold_sum, 1'b1} + {fold_carry, 1'b1};
    // source - 255 = source + 257 (mod 2^9)
    assign source_high = {1'b0, source} + 9'd257;
    assign difference = total[21] ? {1'b0, source}
                      : (|total[20:19]) ? source_high
                      : folded[20:12];

    for (genvar k = 0; k < PH; k++) begin : column
      always_ff @(posedge clk) begin
        if (accum_done[lane] && (PH == 1 || accum_phase == 1'(k))) begin
          residual[lane*PH+k] <= difference;
        end
      end
    end
  end

  // residual stage
  logic result_strobe;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_strobe <= 1'b0;
      res_valid <= 1'b0;
      res_job_first <= 1'b0;
      res_job_last <= 1'b0;
    end else begin
      result_strobe <= accum_done[0];
      res_valid <= accum_final;
      res_job_first <= accum_final && accum_job_first;
      res_job_last <= accum_final && accum_job_last;
    end
  end

  assign res_row = residual;

  // latency check, tap 0 read to residual register
  logic [LATENCY-1:0] first_history;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_history <= '0;
    end else begin
      first_history <= {first_history[LATENCY-2:0], read_first[0]};
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      assert (result_strobe == first_history[LATENCY-1]);
    end
  end

  // the local copy must hold the source pixels of every residual write
  always @(posedge clk) begin
    if (!rst && |accum_done) begin
      assert (source_local == src_pixels);
    end
  end

  // intermediate samples must fit the 13 bits that the lanes use
  always @(posedge clk) begin
    if (!rst && read_valid) begin
      for (int field = 0; field < COLUMNS; field++) begin
        assert (rdata[16*field+13 +: 3] == 3'd0);
      end
    end
  end

endmodule
