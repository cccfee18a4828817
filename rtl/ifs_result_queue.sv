module ifs_result_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic [6:0]  res_push,
  input  logic [63:0] res_word,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic        res_pop
);

  // res_push and spare_valid come in copies: 0 for the control and one for
  // each third of the head word (1 to 3) and of the spare word (4 to 6)
  logic        head_valid;
  logic [6:0]  spare_valid;
  logic        spare_valid_next;
  logic [63:0] spare_word;
  logic        head_free;
  logic        head_from_spare;
  logic        head_from_push;
  logic        spare_from_push;

  assign res_valid = head_valid & ~rst;
  assign res_pop = res_valid & res_ready;

  // entry moves
  assign head_free = res_pop | ~head_valid;
  assign head_from_spare = head_free & spare_valid[0];
  assign head_from_push = head_free & ~spare_valid[0] & res_push[0];
  assign spare_from_push = res_push[0] & ~head_from_push;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= spare_valid[0] | res_push[0];
    end
  end

  assign spare_valid_next = spare_from_push | (spare_valid[0] & ~head_from_spare);

  for (genvar c = 0; c < 7; c++) begin : g_spare_valid
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        spare_valid[c] <= 1'b0;
      end else begin
        spare_valid[c] <= spare_valid_next;
      end
    end
  end

  for (genvar s = 0; s < 3; s++) begin : g_slice
    localparam int LOW = 22 * s;
    localparam int HIGH = (s == 2) ? 64 : LOW + 22;

    logic to_head_from_spare;
    logic to_head_from_push;
    logic to_spare;

    assign to_head_from_spare = head_free & spare_valid[1+s];
    assign to_head_from_push = head_free & ~spare_valid[1+s] & res_push[1+s];
    assign to_spare = res_push[4+s] & ~(head_free & ~spare_valid[4+s]);

    always_ff @(posedge clk) begin
      if (to_head_from_spare) begin
        res_data[HIGH-1:LOW] <= spare_word[HIGH-1:LOW];
      end else if (to_head_from_push) begin
        res_data[HIGH-1:LOW] <= res_word[HIGH-1:LOW];
      end
      if (to_spare) begin
        spare_word[HIGH-1:LOW] <= res_word[HIGH-1:LOW];
      end
    end
  end

  // no push into a full queue
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(spare_from_push && spare_valid[0] && !head_from_spare));
    end
  end

endmodule
