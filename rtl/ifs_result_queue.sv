module ifs_result_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        res_push,
  input  logic [63:0] res_word,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic        res_pop
);

  logic        head_valid;
  logic        spare_valid;
  logic [63:0] spare_word;
  logic        head_free;
  logic        head_from_spare;
  logic        head_from_push;
  logic        spare_from_push;

  assign res_valid = head_valid & ~rst;
  assign res_pop = res_valid & res_ready;

  // entry moves
  assign head_free = res_pop | ~head_valid;
  assign head_from_spare = head_free & spare_valid;
  assign head_from_push = head_free & ~spare_valid & res_push;
  assign spare_from_push = res_push & ~head_from_push;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= spare_valid | res_push;
      end
      if (spare_from_push) begin
        spare_valid <= 1'b1;
      end else if (head_from_spare) begin
        spare_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_spare) begin
      res_data <= spare_word;
    end else if (head_from_push) begin
      res_data <= res_word;
    end
    if (spare_from_push) begin
      spare_word <= res_word;
    end
  end

  // no push into a full queue
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(spare_from_push && spare_valid && !head_from_spare));
    end
  end

endmodule
