// Column sequence and write control of the horizontal lanes. Every lane takes
// the same segment valid and tag, so one copy serves all of them: the lanes
// keep only their datapath. (Per-lane copies were equal registers, which
// synthesis merged into one.)
module ifs_lane_control #(
  parameter int COPIES = 1
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   seg_valid,
  input  logic [6:0]             seg_tag,
  output logic                   write_valid,
  output logic [6:0]             write_tag,
  output logic [COPIES-1:0][3:0] write_field,
  output logic                   write_last
);

  // segment tag and column sequence, beside the lanes' segment load
  logic [6:0] tag;
  logic       active;
  logic [1:0] column;

  always_ff @(posedge clk) begin
    if (seg_valid) begin
      tag <= seg_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      column <= 2'd0;
    end else if (seg_valid) begin
      active <= 1'b1;
      column <= 2'd0;
    end else begin
      active <= active && column != 2'd3;
      column <= column + 2'd1;
    end
  end

  // beside the lanes' registered adder rows
  logic       tree_valid;
  logic [1:0] tree_column;
  logic [6:0] tree_tag;

  always_ff @(posedge clk) begin
    tree_column <= column;
    tree_tag <= tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tree_valid <= 1'b0;
    end else begin
      tree_valid <= active;
    end
  end

  // beside the lanes' samples, the field mask in a copy for each transpose
  // buffer
  for (genvar c = 0; c < COPIES; c++) begin : g_write_field
    (* keep *)
    always_ff @(posedge clk) begin
      write_field[c] <= 4'b0001 << tree_column;
    end
  end

  always_ff @(posedge clk) begin
    write_tag <= tree_tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      write_last <= 1'b0;
    end else begin
      write_valid <= tree_valid;
      write_last <= tree_valid && tree_column == 2'd3;
    end
  end

endmodule
