module ifs_fill (
  input  logic         clk,
  input  logic         clk_stage,
  input  logic         rst,

  input  logic         ref_fill_valid,
  output logic         ref_fill_ready,
  input  logic         ref_fill_window,
  input  logic         ref_fill_last,
  input  logic [127:0] ref_fill_data,
  input  logic         src_fill_valid,
  output logic         src_fill_ready,
  input  logic         src_fill_buffer,
  input  logic         src_fill_last,
  input  logic [127:0] src_fill_data,

  input  logic [1:0]   ref_empty,
  input  logic [1:0]   src_empty,
  output logic [1:0]   ref_fill_start,
  output logic [1:0]   ref_fill_done,
  output logic [1:0]   ref_fill_abort,
  output logic [1:0]   src_fill_start,
  output logic [1:0]   src_fill_done,
  output logic [1:0]   src_fill_abort,
  output logic         ref_fill_error,
  output logic         src_fill_error,

  output logic [3:0]   ref_wr_en,
  output logic [7:0]   ref_wr_addr,
  output logic [127:0] ref_wr_data,
  output logic [1:0]   src_wr_en,
  output logic [7:0]   src_wr_addr,
  output logic [127:0] src_wr_data,
  output logic         stage_busy
);

  localparam int REF_BEATS = 400;
  localparam int SRC_BEATS = 256;

  // reference stream
  logic         ref_ready_q;
  logic         ref_busy;
  logic         ref_busy_next;
  logic         ref_target;
  logic [8:0]   ref_count;
  logic [2:0]   ref_group;
  logic [2:0]   ref_group_next;
  logic [1:0]   ref_odd;
  logic [7:0]   ref_addr_even;
  logic [7:0]   ref_addr_odd;
  logic         ref_accept;
  logic         ref_window;
  logic         ref_keep;
  logic         ref_end;
  logic         ref_right;
  logic [1:0]   ref_select;

  assign ref_fill_ready = ref_ready_q & ~rst;
  assign ref_accept = ref_fill_valid & ref_fill_ready;
  assign ref_window = ref_busy ? ref_target : ref_fill_window;
  assign ref_keep = ref_count < 9'(REF_BEATS);
  assign ref_end = ref_accept & ref_fill_last;
  assign ref_right = ref_count == 9'(REF_BEATS - 1);
  assign ref_select = ref_window ? 2'b10 : 2'b01;
  assign ref_busy_next = ref_busy ? ~ref_end : (ref_accept & ~ref_fill_last);

  // a first beat is taken only into an empty window, so ready waits for the
  // offered window unless both are empty
  always_ff @(posedge clk) begin
    if (rst) begin
      ref_ready_q <= 1'b1;
      ref_busy <= 1'b0;
      ref_count <= 9'd0;
      ref_group <= 3'd0;
      ref_addr_even <= 8'd0;
      ref_addr_odd <= 8'd0;
      ref_fill_start <= 2'b00;
      ref_fill_done <= 2'b00;
      ref_fill_abort <= 2'b00;
      ref_fill_error <= 1'b0;
    end else begin
      ref_busy <= ref_busy_next;
      ref_ready_q <= ref_busy_next
                   | (~ref_busy & ~ref_accept
                      & ((&ref_empty) | (ref_fill_valid & ref_empty[ref_fill_window])));
      ref_fill_start <= {2{ref_accept & ~ref_busy}} & ref_select;
      ref_fill_done <= {2{ref_end & ref_right}} & ref_select;
      ref_fill_abort <= {2{ref_end & ~ref_right}} & ref_select;
      if (ref_end && !ref_right) begin
        ref_fill_error <= 1'b1;
      end
      if (ref_end) begin
        ref_count <= 9'd0;
        ref_group <= 3'd0;
        ref_addr_even <= 8'd0;
        ref_addr_odd <= 8'd0;
      end else if (ref_accept && ref_keep) begin
        ref_count <= ref_count + 9'd1;
        ref_group <= ref_group_next;
        if (ref_odd[0]) begin
          ref_addr_odd <= ref_addr_odd + 8'd1;
        end else begin
          ref_addr_even <= ref_addr_even + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ref_accept) begin
      ref_target <= ref_window;
    end
  end

  // copies of ref_group[0] for the address counters and the write stage
  assign ref_group_next = ref_end ? 3'd0
                        : (ref_accept && ref_keep) ? ((ref_group == 3'd4) ? 3'd0 : ref_group + 3'd1)
                        : ref_group;

  for (genvar c = 0; c < 2; c++) begin : g_ref_odd
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        ref_odd[c] <= 1'b0;
      end else begin
        ref_odd[c] <= ref_group_next[0];
      end
    end
  end

  // two write stages, so the SRAM gate opens from the start event in time
  logic         ref_stage_en;
  logic [1:0]   ref_stage_sram;
  logic [7:0]   ref_stage_addr;
  logic [127:0] ref_stage_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      ref_stage_en <= 1'b0;
      ref_wr_en <= 4'd0;
    end else begin
      ref_stage_en <= ref_accept & ref_keep;
      ref_wr_en <= {4{ref_stage_en}} & (4'd1 << ref_stage_sram);
    end
  end

  // clk_stage runs while a beat is offered or staged
  always_ff @(posedge clk_stage) begin
    ref_stage_sram <= {ref_window, ref_odd[1]};
    ref_stage_addr <= ref_odd[1] ? ref_addr_odd : ref_addr_even;
    ref_stage_data <= ref_fill_data;
    ref_wr_addr <= ref_stage_addr;
    ref_wr_data <= ref_stage_data;
  end

  // source stream
  logic         src_ready_q;
  logic         src_busy;
  logic         src_busy_next;
  logic         src_target;
  logic [8:0]   src_count;
  logic         src_accept;
  logic         src_buffer;
  logic         src_keep;
  logic         src_end;
  logic         src_right;
  logic [1:0]   src_select;

  assign src_fill_ready = src_ready_q & ~rst;
  assign src_accept = src_fill_valid & src_fill_ready;
  assign src_buffer = src_busy ? src_target : src_fill_buffer;
  assign src_keep = src_count < 9'(SRC_BEATS);
  assign src_end = src_accept & src_fill_last;
  assign src_right = src_count == 9'(SRC_BEATS - 1);
  assign src_select = src_buffer ? 2'b10 : 2'b01;
  assign src_busy_next = src_busy ? ~src_end : (src_accept & ~src_fill_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      src_ready_q <= 1'b1;
      src_busy <= 1'b0;
      src_count <= 9'd0;
      src_fill_start <= 2'b00;
      src_fill_done <= 2'b00;
      src_fill_abort <= 2'b00;
      src_fill_error <= 1'b0;
    end else begin
      src_busy <= src_busy_next;
      src_ready_q <= src_busy_next
                   | (~src_busy & ~src_accept
                      & ((&src_empty) | (src_fill_valid & src_empty[src_fill_buffer])));
      src_fill_start <= {2{src_accept & ~src_busy}} & src_select;
      src_fill_done <= {2{src_end & src_right}} & src_select;
      src_fill_abort <= {2{src_end & ~src_right}} & src_select;
      if (src_end && !src_right) begin
        src_fill_error <= 1'b1;
      end
      if (src_end) begin
        src_count <= 9'd0;
      end else if (src_accept && src_keep) begin
        src_count <= src_count + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (src_accept) begin
      src_target <= src_buffer;
    end
  end

  logic         src_stage_en;
  logic         src_stage_sram;
  logic [7:0]   src_stage_addr;
  logic [127:0] src_stage_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      src_stage_en <= 1'b0;
      src_wr_en <= 2'd0;
    end else begin
      src_stage_en <= src_accept & src_keep;
      src_wr_en <= {2{src_stage_en}} & (src_stage_sram ? 2'b10 : 2'b01);
    end
  end

  // beat k of a source fill is word k
  always_ff @(posedge clk_stage) begin
    src_stage_sram <= src_buffer;
    src_stage_addr <= src_count[7:0];
    src_stage_data <= src_fill_data;
    src_wr_addr <= src_stage_addr;
    src_wr_data <= src_stage_data;
  end

  assign stage_busy = ref_stage_en | src_stage_en;

endmodule
