module ifs_sequencer #(
  parameter int VERT_TAPS = 4
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         job_valid,
  output logic         job_ready,
  input  logic [65:0]  job_data,

  input  logic [1:0]   ref_fill_start,
  input  logic [1:0]   ref_fill_done,
  input  logic [1:0]   ref_fill_abort,
  input  logic [1:0]   src_fill_start,
  input  logic [1:0]   src_fill_done,
  input  logic [1:0]   src_fill_abort,
  input  logic         ref_fill_error,
  input  logic         src_fill_error,
  output logic [1:0]   ref_empty,
  output logic [1:0]   src_empty,

  output logic [3:0]   ref_rd_valid,
  output logic         ref_rd_window,
  output logic [6:0]   ref_rd_row0,
  output logic [6:0]   ref_rd_col,
  output logic [6:0]   ref_rd_tag,
  output logic [215:0] front_coef,
  input  logic         row_done,
  input  logic [6:0]   row_done_tag,

  output logic         tb_ren,
  output logic [6:0]   tb_raddr,
  output logic [8:0]   tap_valid,
  output logic [8:0][3:0][2:0] tap_index,
  output logic         tap_phase,
  output logic         tap_job_first,
  output logic         tap_job_last,
  output logic [215:0] back_coef,
  output logic         src_rd_en,
  output logic         src_rd_buffer,
  output logic [7:0]   src_rd_addr,
  output logic [1:0]   src_rd_slice,

  output logic         job_push,
  output logic [34:0]  job_info,
  input  logic         res_pop,
  input  logic         res_valid,

  output logic         gate_front,
  output logic         gate_back,
  output logic         gate_decision,
  output logic [3:0]   gate_ref,
  output logic [1:0]   gate_src,
  output logic         gate_tb,

  output logic [15:0]  status,
  output logic [15:0]  result_count
);

  localparam int SP = (VERT_TAPS == 8) ? 2 : 1;
  localparam int PH = (VERT_TAPS == 2) ? 2 : 1;

  // cycles a gate stays open after its group's last activity
  localparam int PIPE_HOLD = 32;
  localparam int SRAM_HOLD = 4;

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] FULL = 2'd2;
  localparam logic [1:0] RETIRING = 2'd3;

  // interpolation kernels, AV1 Bitstream and Decoding Process Specification,
  // section 7.11.3.4, Subpel_Filters 0 to 2
  function automatic logic [71:0] taps(input logic signed [8:0] t0,
                                       input logic signed [8:0] t1,
                                       input logic signed [8:0] t2,
                                       input logic signed [8:0] t3,
                                       input logic signed [8:0] t4,
                                       input logic signed [8:0] t5,
                                       input logic signed [8:0] t6,
                                       input logic signed [8:0] t7);
    taps = {t7, t6, t5, t4, t3, t2, t1, t0};
  endfunction

  function automatic logic [71:0] subpel(input logic [1:0] kernel, input logic [3:0] phase);
    case ({kernel, phase})
      6'h00: subpel = taps(0, 0, 0, 128, 0, 0, 0, 0);
      6'h01: subpel = taps(0, 2, -6, 126, 8, -2, 0, 0);
      6'h02: subpel = taps(0, 2, -10, 122, 18, -4, 0, 0);
      6'h03: subpel = taps(0, 2, -12, 116, 28, -8, 2, 0);
      6'h04: subpel = taps(0, 2, -14, 110, 38, -10, 2, 0);
      6'h05: subpel = taps(0, 2, -14, 102, 48, -12, 2, 0);
      6'h06: subpel = taps(0, 2, -16, 94, 58, -12, 2, 0);
      6'h07: subpel = taps(0, 2, -14, 84, 66, -12, 2, 0);
      6'h08: subpel = taps(0, 2, -14, 76, 76, -14, 2, 0);
      6'h09: subpel = taps(0, 2, -12, 66, 84, -14, 2, 0);
      6'h0a: subpel = taps(0, 2, -12, 58, 94, -16, 2, 0);
      6'h0b: subpel = taps(0, 2, -12, 48, 102, -14, 2, 0);
      6'h0c: subpel = taps(0, 2, -10, 38, 110, -14, 2, 0);
      6'h0d: subpel = taps(0, 2, -8, 28, 116, -12, 2, 0);
      6'h0e: subpel = taps(0, 0, -4, 18, 122, -10, 2, 0);
      6'h0f: subpel = taps(0, 0, -2, 8, 126, -6, 2, 0);
      6'h10: subpel = taps(0, 0, 0, 128, 0, 0, 0, 0);
      6'h11: subpel = taps(0, 2, 28, 62, 34, 2, 0, 0);
      6'h12: subpel = taps(0, 0, 26, 62, 36, 4, 0, 0);
      6'h13: subpel = taps(0, 0, 22, 62, 40, 4, 0, 0);
      6'h14: subpel = taps(0, 0, 20, 60, 42, 6, 0, 0);
      6'h15: subpel = taps(0, 0, 18, 58, 44, 8, 0, 0);
      6'h16: subpel = taps(0, 0, 16, 56, 46, 10, 0, 0);
      6'h17: subpel = taps(0, -2, 16, 54, 48, 12, 0, 0);
      6'h18: subpel = taps(0, -2, 14, 52, 52, 14, -2, 0);
      6'h19: subpel = taps(0, 0, 12, 48, 54, 16, -2, 0);
      6'h1a: subpel = taps(0, 0, 10, 46, 56, 16, 0, 0);
      6'h1b: subpel = taps(0, 0, 8, 44, 58, 18, 0, 0);
      6'h1c: subpel = taps(0, 0, 6, 42, 60, 20, 0, 0);
      6'h1d: subpel = taps(0, 0, 4, 40, 62, 22, 0, 0);
      6'h1e: subpel = taps(0, 0, 4, 36, 62, 26, 0, 0);
      6'h1f: subpel = taps(0, 0, 2, 34, 62, 28, 2, 0);
      6'h20: subpel = taps(0, 0, 0, 128, 0, 0, 0, 0);
      6'h21: subpel = taps(-2, 2, -6, 126, 8, -2, 2, 0);
      6'h22: subpel = taps(-2, 6, -12, 124, 16, -6, 4, -2);
      6'h23: subpel = taps(-2, 8, -18, 120, 26, -10, 6, -2);
      6'h24: subpel = taps(-4, 10, -22, 116, 38, -14, 6, -2);
      6'h25: subpel = taps(-4, 10, -22, 108, 48, -18, 8, -2);
      6'h26: subpel = taps(-4, 10, -24, 100, 60, -20, 8, -2);
      6'h27: subpel = taps(-4, 10, -24, 90, 70, -22, 10, -2);
      6'h28: subpel = taps(-4, 12, -24, 80, 80, -24, 12, -4);
      6'h29: subpel = taps(-2, 10, -22, 70, 90, -24, 10, -4);
      6'h2a: subpel = taps(-2, 8, -20, 60, 100, -24, 10, -4);
      6'h2b: subpel = taps(-2, 8, -18, 48, 108, -22, 10, -4);
      6'h2c: subpel = taps(-2, 6, -14, 38, 116, -22, 10, -4);
      6'h2d: subpel = taps(-2, 6, -10, 26, 120, -18, 8, -2);
      6'h2e: subpel = taps(-2, 4, -6, 16, 124, -12, 6, -2);
      6'h2f: subpel = taps(0, 2, -2, 8, 126, -6, 2, -2);
      default: subpel = '0;
    endcase
  endfunction

  function automatic logic [215:0] kernel_set(input logic [3:0] phase);
    kernel_set = {subpel(2'd2, phase), subpel(2'd1, phase), subpel(2'd0, phase)};
  endfunction

  // passes a job, and the last row of a pass
  function automatic logic [2:0] last_pass(input logic [1:0] size);
    if (SP == 2) begin
      last_pass = 3'((4'd1 << size) - 4'd1);
    end else begin
      last_pass = 3'((4'd2 << size) - 4'd1);
    end
  endfunction

  function automatic logic [5:0] block_size(input logic [1:0] size);
    block_size = 6'd8 << size;
  endfunction

  // job queue
  logic [65:0] queue_head;
  logic [65:0] queue_next;
  logic [1:0]  queue_count;
  logic [1:0]  queue_count_next;
  logic        job_ready_q;
  logic        job_accept;
  logic        queue_pop;
  logic        head_valid;

  // head fields
  logic [1:0]  head_size;
  logic [2:0]  head_src_x;
  logic [2:0]  head_src_y;
  logic        head_src_buffer;
  logic        head_src_last;
  logic        head_window;
  logic        head_win_last;
  logic [3:0]  head_fx;
  logic [6:0]  head_x;
  logic [3:0]  head_fy;
  logic [6:0]  head_y;
  logic [31:0] head_info;
  logic [3:0]  head_eighths;
  logic [5:0]  head_n;
  logic [7:0]  head_x_end;
  logic [7:0]  head_y_end;
  logic        head_src_outside;
  logic        head_ref_outside;
  logic [2:0]  head_error;
  logic [2:0]  head_error_q;
  logic        head_decoded;
  logic        head_written;

  // buffer states
  logic [1:0][1:0] win_state;
  logic [1:0][1:0] src_state;
  logic [1:0]      slots_used;
  logic            res_pop_q;
  logic            slot_free;
  logic            job_start;
  logic            error_push;

  // front end
  logic        fe_job;
  logic        fe_pass;
  logic [1:0]  fe_beat;
  logic [5:0]  fe_r;
  logic [2:0]  fe_q;
  logic [6:0]  fe_half;
  logic        fe_half_next;
  logic        fe_window;
  logic        fe_win_last;
  logic [1:0]  fe_size;
  logic [6:0]  fe_row0;
  logic [6:0]  fe_col;
  logic [5:0][3:0] fe_fx;
  logic [3:0]  fe_fy;
  logic        fe_src_buffer;
  logic        fe_src_last;
  logic [5:0]  fe_src_row0;
  logic [5:0]  fe_src_col;
  logic [31:0] fe_info;
  logic        fe_pass_start;
  logic        fe_issue;
  logic        fe_row_last;
  logic        fe_pass_last;
  logic        fe_pass_end;
  logic        fe_window_done;

  // passes in the transpose halves
  logic [1:0]       rec_valid;
  logic [1:0]       rec_wait;
  logic [1:0]       rec_first;
  logic [1:0]       rec_last;
  logic [1:0][1:0]  rec_size;
  logic [1:0][3:0]  rec_fy;
  logic [1:0]       rec_buffer;
  logic [1:0]       rec_src_last;
  logic [1:0][5:0]  rec_row0;
  logic [1:0][5:0]  rec_col;
  logic [1:0][31:0] rec_info;
  logic [1:0][5:0]  rows_done;
  logic [1:0]       rec_ready;

  // back end
  logic        be_half;
  logic [4:0]  be_next;
  logic        be_next_next;
  logic [2:0]  be_tap;
  logic [2:0]  be_tap_next;
  logic [4:0]  be_y;
  logic [4:0]  be_rows_left;
  logic        be_first;
  logic        be_last;
  logic        be_buffer;
  logic        be_src_last;
  logic [5:0]  be_src_row;
  logic [5:0]  be_col;
  logic        be_last_tap;
  logic        be_start;
  logic        be_push;

  logic        active_n;
  logic        half_n;
  logic [2:0]  t_n;
  logic        k_n;
  logic [4:0]  y_n;
  logic        row_advance;
  logic        first_n;
  logic        last_n;
  logic        buffer_n;
  logic        src_last_n;
  logic [5:0]  read_row_n;
  logic [5:0]  col_n;
  logic        row_start_n;
  logic        row_final_n;
  logic [5:0]  src_row_n;

  // job queue
  assign job_ready = job_ready_q & ~rst;
  assign job_accept = job_valid & job_ready;
  assign head_valid = queue_count != 2'd0;
  assign queue_pop = job_start | error_push;
  assign queue_count_next = queue_count + {1'b0, job_accept} - {1'b0, queue_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
      job_ready_q <= 1'b1;
    end else begin
      queue_count <= queue_count_next;
      job_ready_q <= queue_count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue_head <= queue_next;
    end
    if (job_accept) begin
      if (queue_count == 2'd0 || (queue_count == 2'd1 && queue_pop)) begin
        queue_head <= job_data;
      end else begin
        queue_next <= job_data;
      end
    end
  end

  // head decode and error checks
  assign head_size = queue_head[1:0];
  assign head_src_x = queue_head[4:2];
  assign head_src_y = queue_head[7:5];
  assign head_src_buffer = queue_head[8];
  assign head_src_last = queue_head[9];
  assign head_window = queue_head[10];
  assign head_win_last = queue_head[11];
  assign head_fx = queue_head[15:12];
  assign head_x = queue_head[22:16];
  assign head_fy = queue_head[26:23];
  assign head_y = queue_head[33:27];
  assign head_info = {queue_head[41:38], queue_head[37:34], queue_head[57:42], queue_head[65:58]};

  assign head_eighths = 4'd1 << head_size;
  assign head_n = block_size(head_size);
  // last window column and row that the filters read
  assign head_x_end = {1'b0, head_x} + {2'd0, head_n} + 8'd3;
  assign head_y_end = {1'b0, head_y} + {2'd0, head_n} + 8'd3;
  assign head_src_outside = ({1'b0, head_src_x} + head_eighths > 4'd8)
                          | ({1'b0, head_src_y} + head_eighths > 4'd8);
  assign head_ref_outside = (head_x < 7'd3) | (head_y < 7'd3)
                          | (head_x_end > 8'd79) | (head_y_end > 8'd79);

  // the checks take a cycle of their own, off the start path
  assign head_written = job_accept & ((queue_count == 2'd0) | ((queue_count == 2'd1) & queue_pop));

  always_ff @(posedge clk) begin
    if (rst) begin
      head_decoded <= 1'b0;
    end else begin
      head_decoded <= head_valid & ~queue_pop & ~head_written;
    end
  end

  always_ff @(posedge clk) begin
    head_error_q <= head_error;
  end

  always_comb begin
    if (head_size == 2'd3) begin
      head_error = 3'd1;
    end else if (head_src_outside) begin
      head_error = 3'd2;
    end else if (head_ref_outside) begin
      head_error = 3'd3;
    end else begin
      head_error = 3'd0;
    end
  end

  // job start and error answer
  assign slot_free = slots_used != 2'd2;

  assign job_start = head_decoded & (head_error_q == 3'd0) & ~fe_job & slot_free
                   & (win_state[head_window] == FULL) & (src_state[head_src_buffer] == FULL)
                   & ~rec_valid[fe_half[0]];

  // an error job goes to the decision unit only after every started job
  assign error_push = head_decoded & (head_error_q != 3'd0) & ~fe_job & slot_free
                    & (rec_wait == 2'b00);

  // res_pop is registered first because res_ready arrives late from the port,
  // so a slot is freed one cycle after its result leaves
  always_ff @(posedge clk) begin
    if (rst) begin
      res_pop_q <= 1'b0;
      slots_used <= 2'd0;
    end else begin
      res_pop_q <= res_pop;
      slots_used <= slots_used + {1'b0, queue_pop} - {1'b0, res_pop_q};
    end
  end

  // front end
  assign fe_pass_start = fe_job & ~fe_pass & ~rec_valid[fe_half[0]];
  assign fe_issue = fe_pass & (fe_beat == 2'd0);
  assign fe_row_last = fe_r == block_size(fe_size) + 6'd6;
  assign fe_pass_last = fe_q == last_pass(fe_size);
  assign fe_pass_end = fe_pass & (fe_beat == 2'd3) & fe_row_last;
  assign fe_window_done = fe_issue & fe_row_last & fe_pass_last & fe_win_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      fe_job <= 1'b0;
      fe_pass <= 1'b0;
    end else begin
      if (job_start) begin
        fe_job <= 1'b1;
      end else if (fe_pass_end && fe_pass_last) begin
        fe_job <= 1'b0;
      end
      if (fe_pass_start) begin
        fe_pass <= 1'b1;
      end else if (fe_pass_end) begin
        fe_pass <= 1'b0;
      end
    end
  end

  // copies of the transpose half, one for the control and three for each
  // half's pass record
  assign fe_half_next = fe_pass_end ? ~fe_half[0] : fe_half[0];

  for (genvar c = 0; c < 7; c++) begin : g_fe_half
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        fe_half[c] <= 1'b0;
      end else begin
        fe_half[c] <= fe_half_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      fe_window <= head_window;
      fe_win_last <= head_win_last;
      fe_size <= head_size;
      fe_row0 <= head_y - 7'd3;
      fe_col <= head_x - 7'd3;
      fe_fy <= head_fy;
      fe_src_buffer <= head_src_buffer;
      fe_src_last <= head_src_last;
      fe_src_row0 <= {head_src_y, 3'd0};
      fe_src_col <= {head_src_x, 3'd0};
      fe_info <= head_info;
      fe_q <= 3'd0;
    end else if (fe_pass_end) begin
      fe_col <= fe_col + 7'(4 * SP);
      fe_src_col <= fe_src_col + 6'(4 * SP);
      fe_q <= fe_q + 3'd1;
    end
    if (fe_pass_start) begin
      fe_beat <= 2'd0;
      fe_r <= 6'd0;
    end else if (fe_pass) begin
      fe_beat <= fe_beat + 2'd1;
      if (fe_beat == 2'd3) begin
        fe_r <= fe_r + 6'd1;
      end
    end
  end

  // a copy of the horizontal phase for each half of each kernel's table
  for (genvar k = 0; k < 6; k++) begin : g_fe_fx
    (* keep *)
    always_ff @(posedge clk) begin
      if (job_start) begin
        fe_fx[k] <= head_fx;
      end
    end
  end

  // the lanes take the coefficients with the segment, and the previous job's
  // last segment leaves the reference read before this job's first request
  for (genvar k = 0; k < 3; k++) begin : g_front_coef
    logic [35:0] low_taps;
    logic [35:0] high_taps;

    assign low_taps = 36'(subpel(2'(k), fe_fx[2*k]));
    assign high_taps = 36'(subpel(2'(k), fe_fx[2*k+1]) >> 36);

    always_ff @(posedge clk) begin
      if (fe_pass_start && fe_q == 3'd0) begin
        front_coef[72*k +: 72] <= {high_taps, low_taps};
      end
    end
  end

  // reference read requests, the valid in four copies for the even address,
  // the request, the enables and the odd address of the reference read
  for (genvar c = 0; c < 4; c++) begin : g_ref_rd_valid
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        ref_rd_valid[c] <= 1'b0;
      end else begin
        ref_rd_valid[c] <= fe_issue;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fe_issue) begin
      ref_rd_window <= fe_window;
      ref_rd_row0 <= fe_row0;
      ref_rd_col <= fe_col;
      ref_rd_tag <= {fe_half[0], fe_r};
    end
  end

  // pass records, one a transpose half
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic       fill_this;
    logic [2:0] fill_record;
    logic       read_this;
    logic       done_this;

    assign fill_this = fe_pass_start & (fe_half[0] == 1'(h));
    assign read_this = be_start & (be_next[0] == 1'(h));

    for (genvar c = 0; c < 3; c++) begin : g_fill
      assign fill_record[c] = fe_pass_start & (fe_half[1+3*h+c] == 1'(h));
    end

    assign done_this = be_last_tap & (be_half == 1'(h));
    assign rec_ready[h] = rows_done[h] >= 6'd8;

    always_ff @(posedge clk) begin
      if (rst) begin
        rec_valid[h] <= 1'b0;
        rec_wait[h] <= 1'b0;
        rows_done[h] <= 6'd0;
      end else begin
        if (fill_this) begin
          rec_valid[h] <= 1'b1;
        end else if (done_this) begin
          rec_valid[h] <= 1'b0;
        end
        if (fill_this) begin
          rec_wait[h] <= fe_q == 3'd0;
        end else if (read_this) begin
          rec_wait[h] <= 1'b0;
        end
        if (fill_this) begin
          rows_done[h] <= 6'd0;
        end else if (row_done && row_done_tag[6] == 1'(h)) begin
          rows_done[h] <= rows_done[h] + 6'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (fill_record[0]) begin
        rec_first[h] <= fe_q == 3'd0;
        rec_last[h] <= fe_pass_last;
        rec_size[h] <= fe_size;
        rec_fy[h] <= fe_fy;
        rec_buffer[h] <= fe_src_buffer;
        rec_src_last[h] <= fe_src_last;
        rec_row0[h] <= fe_src_row0;
        rec_col[h] <= fe_src_col;
      end
      if (fill_record[1]) begin
        rec_info[h][15:0] <= fe_info[15:0];
      end
      if (fill_record[2]) begin
        rec_info[h][31:16] <= fe_info[31:16];
      end
    end

    // rows complete in order, and are read only once their four samples are in
    always @(posedge clk) begin
      if (!rst && row_done && row_done_tag[6] == 1'(h)) begin
        assert (row_done_tag[5:0] == rows_done[h]);
      end
      if (!rst && tb_ren && tb_raddr[6] == 1'(h)) begin
        assert (tb_raddr[5:0] < rows_done[h]);
      end
    end
  end

  // back end, one tap a cycle
  assign be_last_tap = tb_ren & (be_tap == 3'd7) & (tap_phase == 1'(PH - 1))
                     & (be_rows_left == 5'd0);
  assign be_start = rec_valid[be_next[0]] & rec_ready[be_next[0]] & (~tb_ren | be_last_tap);
  assign be_push = be_start & rec_first[be_next[0]];

  always_comb begin
    if (be_start) begin
      active_n = 1'b1;
      half_n = be_next[0];
      t_n = 3'd0;
      k_n = 1'b0;
      y_n = 5'd0;
      row_advance = 1'b0;
      first_n = rec_first[be_next[0]];
      last_n = rec_last[be_next[0]];
      buffer_n = rec_buffer[be_next[0]];
      src_last_n = rec_src_last[be_next[0]];
      src_row_n = rec_row0[be_next[1]];
      read_row_n = 6'd0;
      col_n = rec_col[be_next[1]];
    end else begin
      active_n = tb_ren & ~be_last_tap;
      half_n = be_half;
      t_n = be_tap + 3'd1;
      k_n = tap_phase;
      row_advance = (be_tap == 3'd7) & (tap_phase == 1'(PH - 1));
      y_n = row_advance ? be_y + 5'd1 : be_y;
      src_row_n = row_advance ? be_src_row + 6'd1 : be_src_row;
      read_row_n = (be_tap == 3'd7) ? {1'b0, y_n} : tb_raddr[5:0] + 6'd1;
      if (be_tap == 3'd7) begin
        k_n = (PH == 2) & ~tap_phase;
      end
      first_n = be_first;
      last_n = be_last;
      buffer_n = be_buffer;
      src_last_n = be_src_last;
      col_n = be_col;
    end
  end

  assign row_start_n = active_n & (t_n == 3'd0) & ~k_n;

  // a row after the first of a pass follows the row before it
  assign row_final_n = ~be_start & (be_rows_left == 5'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_job_first <= 1'b0;
      tap_job_last <= 1'b0;
      src_rd_en <= 1'b0;
    end else begin
      tap_job_first <= row_start_n & first_n & (y_n == 5'd0);
      tap_job_last <= row_start_n & last_n & row_final_n;
      src_rd_en <= row_start_n;
    end
  end

  // The tap valid goes to every engine as a copy of its own, and tb_ren is
  // kept apart from them, so that synthesis does not merge it into one.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      tb_ren <= 1'b0;
    end else begin
      tb_ren <= active_n;
    end
  end

  for (genvar e = 0; e < 9; e++) begin : g_tap_valid
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        tap_valid[e] <= 1'b0;
      end else begin
        tap_valid[e] <= active_n;
      end
    end
  end

  // record selects: control, source position, vertical phase with the low
  // job bits, and the rest of the job bits
  assign be_next_next = be_start ? ~be_next[0] : be_next[0];

  for (genvar c = 0; c < 5; c++) begin : g_be_next
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        be_next[c] <= 1'b0;
      end else begin
        be_next[c] <= be_next_next;
      end
    end
  end

  // Tap index, the sequencer's own and four copies for every engine, one for
  // each group of bits of its coefficient select. The copies take the next
  // value of the sequencer's own, so that the enable is formed once rather
  // than in each copy's hold mux. The sequencer's own is kept as well, or
  // synthesis would merge it into a copy.
  assign be_tap_next = active_n ? t_n : be_tap;

  (* keep *)
  always_ff @(posedge clk) begin
    be_tap <= be_tap_next;
  end

  for (genvar e = 0; e < 9; e++) begin : g_tap_index
    for (genvar g = 0; g < 4; g++) begin : g_group
      (* keep *)
      always_ff @(posedge clk) begin
        tap_index[e][g] <= be_tap_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (active_n) begin
      be_half <= half_n;
      tap_phase <= k_n;
      be_y <= y_n;
      be_src_row <= src_row_n;
      if (be_start) begin
        be_rows_left <= 5'(block_size(rec_size[be_next[0]]) - 6'd1);
      end else if (row_advance) begin
        be_rows_left <= be_rows_left - 5'd1;
      end
      tb_raddr <= {half_n, read_row_n};
    end
    if (be_start) begin
      be_first <= first_n;
      be_last <= last_n;
      be_buffer <= buffer_n;
      be_src_last <= src_last_n;
      be_col <= col_n;
    end
    if (row_start_n) begin
      src_rd_buffer <= buffer_n;
      src_rd_addr <= {src_row_n, col_n[5:4]};
      src_rd_slice <= col_n[3:2];
    end
  end

  // Vertical kernels change with the first tap of a job. Bits 8 to 4 of the
  // small taps are equal at every phase, and synthesis would merge them into
  // one register that feeds three engines five times over, so they are
  // kept apart.
  logic [215:0] back_coef_next;

  // The kernels are selected as an OR of one-hot terms, not read through the
  // case table. Synthesis turns that case into a ROM and moves the registers
  // below into its read port, which drops their keep attribute. The phase is
  // kept as a wire, or the record select is folded into every term.
  (* keep *) logic [3:0] back_phase;

  assign back_phase = rec_fy[be_next[2]];

  always_comb begin
    back_coef_next = '0;
    for (int phase = 0; phase < 16; phase++) begin
      if (back_phase == 4'(phase)) begin
        back_coef_next |= kernel_set(4'(phase));
      end
    end
  end

  for (genvar n = 0; n < 216; n++) begin : g_back_coef
    if (n % 9 >= 4) begin : g_upper
      (* keep *)
      always_ff @(posedge clk) begin
        if (be_push) begin
          back_coef[n] <= back_coef_next[n];
        end
      end
    end else begin : g_lower
      always_ff @(posedge clk) begin
        if (be_push) begin
          back_coef[n] <= back_coef_next[n];
        end
      end
    end
  end

  // decision entries in job order
  logic [4:2][31:0] info_next;

  for (genvar c = 2; c < 5; c++) begin : g_info_next
    assign info_next[c] = rec_info[be_next[c]];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      job_push <= 1'b0;
    end else begin
      job_push <= be_push | error_push;
    end
  end

  always_ff @(posedge clk) begin
    if (error_push) begin
      job_info <= {head_error_q, head_info};
    end else if (be_push) begin
      job_info <= {3'd0, info_next[4][31:20], info_next[3][19:8], info_next[2][7:0]};
    end
  end

  // buffer states
  for (genvar w = 0; w < 2; w++) begin : g_buffer
    logic win_retire;
    logic win_release;
    logic src_retire;
    logic src_release;

    assign win_retire = job_start & (head_window == 1'(w)) & head_win_last;
    assign win_release = fe_window_done & (fe_window == 1'(w));
    assign src_retire = job_start & (head_src_buffer == 1'(w)) & head_src_last;
    assign src_release = row_start_n & last_n & row_final_n & src_last_n & (buffer_n == 1'(w));

    always_ff @(posedge clk) begin
      if (rst) begin
        win_state[w] <= EMPTY;
        src_state[w] <= EMPTY;
      end else begin
        if (ref_fill_abort[w]) begin
          win_state[w] <= EMPTY;
        end else if (ref_fill_done[w]) begin
          win_state[w] <= FULL;
        end else if (ref_fill_start[w]) begin
          win_state[w] <= FILLING;
        end else if (win_retire) begin
          win_state[w] <= RETIRING;
        end else if (win_release) begin
          win_state[w] <= EMPTY;
        end
        if (src_fill_abort[w]) begin
          src_state[w] <= EMPTY;
        end else if (src_fill_done[w]) begin
          src_state[w] <= FULL;
        end else if (src_fill_start[w]) begin
          src_state[w] <= FILLING;
        end else if (src_retire) begin
          src_state[w] <= RETIRING;
        end else if (src_release) begin
          src_state[w] <= EMPTY;
        end
      end
    end

    assign ref_empty[w] = win_state[w] == EMPTY;
    assign src_empty[w] = src_state[w] == EMPTY;
  end

  // clock gate enables
  logic [5:0]      front_hold;
  logic [5:0]      back_hold;
  logic [5:0]      decision_hold;
  logic [1:0][2:0] ref_hold;
  logic [1:0][2:0] src_hold;
  logic            front_busy;
  logic            back_busy;
  logic            decision_busy;
  logic [1:0]      ref_busy;
  logic [1:0]      src_busy;

  assign front_busy = fe_pass | ref_rd_valid[2];
  assign back_busy = (rec_valid != 2'b00) | tb_ren;
  assign decision_busy = (slots_used != 2'd0) | (head_decoded & (head_error_q != 3'd0));

  for (genvar w = 0; w < 2; w++) begin : g_sram_gate
    assign ref_busy[w] = (win_state[w] == FILLING) | ref_fill_start[w]
                       | (fe_pass & (fe_window == 1'(w)));
    assign src_busy[w] = (src_state[w] == FILLING) | src_fill_start[w]
                       | (rec_valid[0] & (rec_buffer[0] == 1'(w)))
                       | (rec_valid[1] & (rec_buffer[1] == 1'(w)));

    always_ff @(posedge clk) begin
      if (rst) begin
        ref_hold[w] <= 3'd0;
        src_hold[w] <= 3'd0;
      end else begin
        if (ref_busy[w]) begin
          ref_hold[w] <= 3'(SRAM_HOLD);
        end else if (ref_hold[w] != 3'd0) begin
          ref_hold[w] <= ref_hold[w] - 3'd1;
        end
        if (src_busy[w]) begin
          src_hold[w] <= 3'(SRAM_HOLD);
        end else if (src_hold[w] != 3'd0) begin
          src_hold[w] <= src_hold[w] - 3'd1;
        end
      end
    end

    assign gate_ref[2*w] = ref_busy[w] | (ref_hold[w] != 3'd0);
    assign gate_ref[2*w+1] = ref_busy[w] | (ref_hold[w] != 3'd0);
    assign gate_src[w] = src_busy[w] | (src_hold[w] != 3'd0);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      front_hold <= 6'd0;
      back_hold <= 6'd0;
      decision_hold <= 6'd0;
    end else begin
      if (front_busy) begin
        front_hold <= 6'(PIPE_HOLD);
      end else if (front_hold != 6'd0) begin
        front_hold <= front_hold - 6'd1;
      end
      if (back_busy) begin
        back_hold <= 6'(PIPE_HOLD);
      end else if (back_hold != 6'd0) begin
        back_hold <= back_hold - 6'd1;
      end
      if (decision_busy) begin
        decision_hold <= 6'(PIPE_HOLD);
      end else if (decision_hold != 6'd0) begin
        decision_hold <= decision_hold - 6'd1;
      end
    end
  end

  assign gate_front = front_busy | (front_hold != 6'd0);
  assign gate_back = back_busy | (back_hold != 6'd0);
  assign gate_tb = back_busy | (back_hold != 6'd0);
  assign gate_decision = decision_busy | (decision_hold != 6'd0);

  // status and result count
  always_ff @(posedge clk) begin
    if (rst) begin
      status <= 16'd0;
      result_count <= 16'd0;
    end else begin
      status <= {1'b0, src_fill_error, ref_fill_error, res_valid, queue_count,
                 rec_valid != 2'b00, fe_job, src_state[1], src_state[0],
                 win_state[1], win_state[0]};
      result_count <= result_count + {15'd0, res_pop_q};
    end
  end

endmodule
