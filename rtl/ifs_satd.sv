module ifs_satd #(
  parameter int VERT_TAPS = 4,
  localparam int SP = (VERT_TAPS == 8) ? 2 : 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             res_valid,
  input  logic [36*SP-1:0] res_row,
  input  logic             res_job_first,
  input  logic             res_job_last,
  output logic             total_valid,
  output logic [23:0]      total
);

  // A row is streamed from res_row one transform column a cycle, so the
  // engine must hold res_row for 4*SP cycles after res_valid (it holds it
  // until its next row). Since |x + y| + |x - y| = 2 max(|x|, |y|), the last
  // vertical butterfly is replaced by a maximum of two magnitudes.
  localparam int ELEMENTS = 4 * SP;
  localparam int INDEX_BITS = (SP == 2) ? 3 : 2;

  // the valids and the clear are copied for every slice of the stores and
  // the running sum that they steer
  localparam int EVEN_COPIES = ELEMENTS;
  localparam int PAIR_COPIES = 2 * ELEMENTS + 1;

  // row position in the block
  logic [1:0] row_count;
  logic       first_block;
  logic [1:0] position;
  logic       block_first;

  assign position = res_job_first ? 2'd0 : row_count;
  assign block_first = res_job_first || first_block;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_count <= 2'd0;
      first_block <= 1'b0;
    end else if (res_valid) begin
      row_count <= position + 2'd1;
      first_block <= block_first && position != 2'd3;
    end
  end

  // element stream
  logic                  stream_busy;
  logic [INDEX_BITS-1:0] stream_index;
  logic [1:0]            stream_position;
  logic                  stream_last;
  logic                  element_valid;
  logic [INDEX_BITS-1:0] element_index;
  logic [1:0]            element_position;
  logic                  element_clear;
  logic                  element_last;

  assign element_valid = res_valid || stream_busy;
  assign element_index = res_valid ? '0 : stream_index;
  assign element_position = res_valid ? position : stream_position;
  assign element_clear = res_valid && block_first && position == 2'd3;
  assign element_last = res_valid ? res_job_last : stream_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_busy <= 1'b0;
    end else begin
      stream_busy <= element_valid && element_index != INDEX_BITS'(ELEMENTS - 1);
    end
  end

  always_ff @(posedge clk) begin
    stream_index <= element_index + INDEX_BITS'(1);
    if (res_valid) begin
      stream_position <= position;
      stream_last <= res_job_last;
    end
  end

  // horizontal transform, one column a cycle
  logic [35:0]        strip_row;
  logic signed [8:0]  x0;
  logic signed [8:0]  x1;
  logic signed [8:0]  x2;
  logic signed [8:0]  x3;
  logic signed [9:0]  pair_low;
  logic signed [9:0]  pair_high;
  logic signed [10:0] column_value;

  if (SP == 2) begin : two_strips
    assign strip_row = element_index[2] ? res_row[71:36] : res_row[35:0];
  end else begin : one_strip
    assign strip_row = res_row;
  end

  assign x0 = strip_row[8:0];
  assign x1 = strip_row[17:9];
  assign x2 = strip_row[26:18];
  assign x3 = strip_row[35:27];
  assign pair_low = element_index[0] ? 10'(x0) - 10'(x1) : 10'(x0) + 10'(x1);
  assign pair_high = element_index[0] ? 10'(x2) - 10'(x3) : 10'(x2) + 10'(x3);
  assign column_value = element_index[1] ? 11'(pair_low) - 11'(pair_high)
                                         : 11'(pair_low) + 11'(pair_high);

  logic signed [10:0]     transform;
  logic [EVEN_COPIES-1:0] transform_valid;
  logic               transform_odd;
  logic               transform_late;
  logic               transform_clear;
  logic               transform_last;

  always_ff @(posedge clk) begin
    transform <= column_value;
    transform_odd <= element_position[0];
    transform_late <= element_position[1];
    transform_clear <= element_clear;
    transform_last <= element_last && element_index == INDEX_BITS'(ELEMENTS - 1);
  end

  for (genvar c = 0; c < EVEN_COPIES; c++) begin : g_transform_valid
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        transform_valid[c] <= 1'b0;
      end else begin
        transform_valid[c] <= element_valid;
      end
    end
  end

  // vertical pair of rows 0, 1 or 2, 3
  logic [ELEMENTS-1:0][10:0] even_store;
  logic signed [11:0]        vertical_sum;
  logic signed [11:0]        vertical_difference;
  logic [10:0]               magnitude_sum;
  logic [10:0]               magnitude_difference;
  logic [PAIR_COPIES-1:0]    magnitude_valid;
  logic                      magnitude_late;
  logic                      magnitude_clear;
  logic                      magnitude_last;

  for (genvar e = 0; e < ELEMENTS; e++) begin : g_even_store
    always_ff @(posedge clk) begin
      if (transform_valid[e]) begin
        even_store[e] <= (e == ELEMENTS - 1) ? transform : even_store[(e+1) % ELEMENTS];
      end
    end
  end

  assign vertical_sum = 12'($signed(even_store[0])) + 12'(transform);
  assign vertical_difference = 12'($signed(even_store[0])) - 12'(transform);

  always_ff @(posedge clk) begin
    magnitude_sum <= vertical_sum[11] ? 11'(-vertical_sum) : vertical_sum[10:0];
    magnitude_difference <= vertical_difference[11] ? 11'(-vertical_difference)
                                                     : vertical_difference[10:0];
    magnitude_late <= transform_late;
    magnitude_clear <= transform_clear;
    magnitude_last <= transform_last;
  end

  for (genvar c = 0; c < PAIR_COPIES; c++) begin : g_magnitude_valid
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        magnitude_valid[c] <= 1'b0;
      end else begin
        magnitude_valid[c] <= transform_valid[EVEN_COPIES-1] && transform_odd;
      end
    end
  end

  // maxima against the stored first pair
  logic [ELEMENTS-1:0][21:0] pair_store;
  logic [10:0]               larger_sum;
  logic [10:0]               larger_difference;
  logic [11:0]               pair_max;
  logic                      pair_valid;
  logic [1:0]                pair_clear;
  logic                      pair_last;

  // each element of the store in two halves of eleven bits
  for (genvar e = 0; e < ELEMENTS; e++) begin : g_pair_store
    for (genvar h = 0; h < 2; h++) begin : g_half
      always_ff @(posedge clk) begin
        if (magnitude_valid[2*e+h]) begin
          pair_store[e][11*h +: 11] <= (e == ELEMENTS - 1)
                                     ? (h == 1 ? magnitude_difference : magnitude_sum)
                                     : pair_store[(e+1) % ELEMENTS][11*h +: 11];
        end
      end
    end
  end

  assign larger_sum = (pair_store[0][10:0] > magnitude_sum) ? pair_store[0][10:0] : magnitude_sum;
  assign larger_difference = (pair_store[0][21:11] > magnitude_difference) ? pair_store[0][21:11]
                                                                           : magnitude_difference;

  // pair_max is 0 between blocks, so the running sum can add every cycle
  always_ff @(posedge clk) begin
    if (magnitude_valid[PAIR_COPIES-1] && magnitude_late) begin
      pair_max <= {1'b0, larger_sum} + {1'b0, larger_difference};
    end else begin
      pair_max <= '0;
    end
    pair_last <= magnitude_last;
  end

  for (genvar c = 0; c < 2; c++) begin : g_pair_clear
    (* keep *)
    always_ff @(posedge clk) begin
      pair_clear[c] <= magnitude_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= magnitude_valid[PAIR_COPIES-1] && magnitude_late;
    end
  end

  // job total, the clear in two copies of twelve bits each
  logic [23:0] running;
  logic [23:0] running_next;
  logic [23:0] running_base;

  assign running_base = {pair_clear[1] ? 12'd0 : running[23:12], pair_clear[0] ? 12'd0 : running[11:0]};
  assign running_next = running_base + {11'd0, pair_max, 1'b0};

  always_ff @(posedge clk) begin
    running <= running_next;
    if (pair_valid && pair_last) begin
      total <= running_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= pair_valid && pair_last;
    end
  end

  // the row must stay on res_row while it is streamed, and rows must not
  // come closer than the stream length
  logic [36*SP-1:0] row_copy;

  always_ff @(posedge clk) begin
    if (res_valid) begin
      row_copy <= res_row;
    end
  end

  always @(posedge clk) begin
    if (!rst && stream_busy) begin
      assert (!res_valid);
      assert (res_row == row_copy);
    end
    if (!rst && res_valid && res_job_last) begin
      assert (position == 2'd3);
    end
  end

endmodule
