module ifs_decision (
  input  logic         clk_decision,
  input  logic         clk_cfg,
  input  logic         rst,
  input  logic         job_push,
  input  logic [34:0]  job_info,
  input  logic         total_valid,
  input  logic [215:0] totals,
  input  logic         cfg_wr_en,
  input  logic [2:1][7:0] cfg_addr,
  input  logic [1:0][7:0] cfg_entry_low,
  input  logic [1:0][7:0] cfg_entry_high,
  input  logic [3:0][11:0] cfg_wdata,
  output logic [11:0]  cfg_rdata,
  output logic [6:0]   res_push,
  output logic [63:0]  res_word
);

  logic [127:0][11:0] rate;
  logic               rate_write;
  logic [3:0][11:0]   rate_data;
  logic [1:0][7:0]    entry_low;
  logic [1:0][7:0]    entry_high;
  logic [127:0]       entry_hit;
  logic [127:0][11:0] entry_read;

  logic [1:0][34:0]   job_entry;
  logic               write_slot;
  logic [4:0]         read_slot;
  logic               read_slot_next;
  logic [1:0]         job_count;
  logic [34:0]        head;
  logic               head_valid;
  logic [7:0]         head_tag;
  logic [15:0]        head_lambda;
  logic [3:0]         head_ctx_h;
  logic [3:0]         head_ctx_v;
  logic [2:0]         head_error;
  logic               error_answer;
  logic               pop;

  logic               busy;
  logic               start;
  logic [3:0]         prepare;
  logic [215:0]       satd;
  logic [2:0][11:0]   rate_h;
  logic [2:0][11:0]   rate_v;
  logic [15:0]        lambda;

  logic [1:0][1:0]    next_h;
  logic [1:0][1:0]    next_v;
  logic [1:0]         next_h_next;
  logic [1:0]         next_v_next;
  logic               operand_load;
  logic [15:4]        operand;
  logic [15:0]        operand_next;
  logic [7:0][1:0]    operand_digit;
  logic [2:0]         multiply;
  logic [1:0]         step;
  logic [3:0]         pair;
  logic [17:0]        lambda_triple;
  logic [17:0]        multiple_low;
  logic [17:0]        multiple_high;
  logic [20:0]        step_sum;
  logic [16:0]        accumulator;
  logic [3:0]         nibble;
  logic [20:0]        product;
  logic [1:0]         product_ready;
  logic [19:0]        rate_cost;
  logic [1:0]         rate_cost_ready;
  logic [24:0]        cost;
  logic [20:0]        compare;
  logic [3:0]         compare_pair;
  logic [24:0]        best_cost;
  logic [23:0]        best_satd;
  logic [3:0]         best_pair;
  logic               finish;
  logic [7:0]         result_tag;
  logic [2:0]         result_error;

  // rate tables, kernel 3 entries read as 0
  // reset writes zero into every entry, so the flops need no reset term of their own
  // The address arrives decoded in two registered one-hot halves that the
  // entries share, so that the read mux starts at a register, and each
  // quarter of the tables takes its own copy of the write data.
  assign rate_write = cfg_wr_en & ~cfg_addr[1][7];
  assign entry_low = cfg_entry_low;
  assign entry_high = cfg_entry_high;

  for (genvar q = 0; q < 4; q++) begin : g_rate_data
    assign rate_data[q] = rst ? 12'd0 : cfg_wdata[q];
  end

  for (genvar entry = 0; entry < 128; entry++) begin : g_rate
    assign entry_hit[entry] = entry_high[entry / 64][(entry / 8) % 8] & entry_low[entry / 64][entry % 8];
    assign entry_read[entry] = {12{entry_hit[entry]}} & rate[entry];

    if (entry % 4 == 3) begin : g_none
      assign rate[entry] = 12'd0;
    end else begin : g_entry
      logic [11:0] value;
      always_ff @(posedge clk_cfg) begin
        if (rst || (rate_write && entry_hit[entry])) begin
          value <= rate_data[entry / 32];
        end
      end
      assign rate[entry] = value;
    end
  end

  always_comb begin
    cfg_rdata = 12'd0;
    for (int entry = 0; entry < 128; entry++) begin
      cfg_rdata = cfg_rdata | entry_read[entry];
    end
    if (cfg_addr[2][7]) begin
      cfg_rdata = 12'd0;
    end
  end

  // job entries, each field read through its own copy of the slot
  logic [4:0][34:0] slot_entry;

  for (genvar c = 0; c < 5; c++) begin : g_slot_entry
    assign slot_entry[c] = job_entry[read_slot[c]];
  end

  assign head[7:0] = slot_entry[3][7:0];
  assign head[15:8] = slot_entry[1][15:8];
  assign head[23:16] = slot_entry[2][23:16];
  assign head[31:24] = slot_entry[4][31:24];
  assign head[34:32] = slot_entry[0][34:32];
  assign head_valid = job_count != 2'd0;
  assign head_tag = head[7:0];
  assign head_lambda = head[23:8];
  assign head_ctx_h = head[27:24];
  assign head_ctx_v = head[31:28];
  assign head_error = head[34:32];

  always_ff @(posedge clk_decision) begin
    if (job_push) begin
      job_entry[write_slot] <= job_info;
    end
  end

  always_ff @(posedge clk_decision) begin
    if (rst) begin
      write_slot <= 1'b0;
      job_count <= 2'd0;
    end else begin
      if (job_push) begin
        write_slot <= ~write_slot;
      end
      job_count <= job_count + {1'b0, job_push} - {1'b0, pop};
    end
  end

  assign read_slot_next = pop ? ~read_slot[0] : read_slot[0];

  for (genvar c = 0; c < 5; c++) begin : g_read_slot
    (* keep *)
    always_ff @(posedge clk_decision) begin
      if (rst) begin
        read_slot[c] <= 1'b0;
      end else begin
        read_slot[c] <= read_slot_next;
      end
    end
  end

  // selection cycle
  assign start = total_valid & ~busy;

  always_ff @(posedge clk_decision) begin
    if (start) begin
      lambda <= head_lambda;
      for (int k = 0; k < 3; k++) begin
        rate_h[k] <= rate[{1'b0, head_ctx_h, 2'(k)}];
        rate_v[k] <= rate[{1'b1, head_ctx_v, 2'(k)}];
      end
    end
  end

  // the totals shift in slices of twelve bits, each on its own copy of compare
  logic [215:0] satd_next;

  assign satd_next = {24'd0, satd[215:24]};

  for (genvar c = 0; c < 18; c++) begin : g_satd
    always_ff @(posedge clk_decision) begin
      if (start) begin
        satd[12*c +: 12] <= totals[12*c +: 12];
      end else if (compare[c]) begin
        satd[12*c +: 12] <= satd_next[12*c +: 12];
      end
    end
  end

  // rate sum of the next pair
  assign operand_load = prepare[2] | (multiply[2] & (step == 2'd3) & (pair != 4'd8));
  assign next_h_next = (next_h[0] == 2'd2) ? 2'd0 : next_h[0] + 2'd1;
  assign next_v_next = (next_h[0] == 2'd2) ? next_v[0] + 2'd1 : next_v[0];

  // a copy of the pair position for each half of the rate select
  for (genvar c = 0; c < 2; c++) begin : g_next
    (* keep *)
    always_ff @(posedge clk_decision) begin
      if (start) begin
        next_h[c] <= 2'd0;
        next_v[c] <= 2'd0;
      end else if (operand_load) begin
        next_h[c] <= next_h_next;
        next_v[c] <= next_v_next;
      end
    end
  end

  logic [1:0][11:0] rate_h_next;
  logic [1:0][11:0] rate_v_next;

  for (genvar c = 0; c < 2; c++) begin : g_rate_next
    assign rate_h_next[c] = rate_h[next_h[c]];
    assign rate_v_next[c] = rate_v[next_v[c]];
  end

  assign operand_next = {3'd0, {1'b0, rate_h_next[1][11:6], rate_h_next[0][5:0]}
                             + {1'b0, rate_v_next[1][11:6], rate_v_next[0][5:0]}};

  always_ff @(posedge clk_decision) begin
    if (operand_load) begin
      operand <= operand_next[15:4];
    end else if (multiply[2]) begin
      operand <= {4'd0, operand[15:8]};
    end
  end

  // the low digit of the operand, as bits 1:0 for the low multiple (copies 0
  // to 3) and bits 3:2 for the high one (copies 4 to 7), a copy for each
  // quarter of a multiple
  for (genvar c = 0; c < 8; c++) begin : g_operand_digit
    localparam int LOW = 2 * (c / 4);

    (* keep *)
    always_ff @(posedge clk_decision) begin
      if (operand_load) begin
        operand_digit[c] <= operand_next[LOW +: 2];
      end else if (multiply[2]) begin
        operand_digit[c] <= operand[4 + LOW +: 2];
      end
    end
  end

  // lambda times the rate sum, four bits a cycle from the bottom
  function automatic logic [17:0] lambda_multiple(input logic [1:0] digit, input logic [15:0] single,
                                                  input logic [17:0] triple);
    case (digit)
      2'd0: lambda_multiple = 18'd0;
      2'd1: lambda_multiple = {2'd0, single};
      2'd2: lambda_multiple = {1'd0, single, 1'b0};
      default: lambda_multiple = triple;
    endcase
  endfunction

  logic [17:0] lambda_triple_next;

  assign lambda_triple_next = {2'd0, lambda} + {1'd0, lambda, 1'b0};

  always_ff @(posedge clk_decision) begin
    if (prepare[0]) begin
      lambda_triple[8:0] <= lambda_triple_next[8:0];
    end
    if (prepare[3]) begin
      lambda_triple[17:9] <= lambda_triple_next[17:9];
    end
  end

  logic [1:0][17:0] multiple;

  for (genvar m = 0; m < 2; m++) begin : g_multiple
    for (genvar q = 0; q < 4; q++) begin : g_quarter
      localparam int LOW = 18 * q / 4;
      localparam int HIGH = 18 * (q + 1) / 4;

      logic [17:0] value;

      assign value = lambda_multiple(operand_digit[4*m+q], lambda, lambda_triple);
      assign multiple[m][HIGH-1:LOW] = value[HIGH-1:LOW];
    end
  end

  assign multiple_low = multiple[0];
  assign multiple_high = multiple[1];
  assign step_sum = {4'd0, accumulator} + {3'd0, multiple_low} + {1'd0, multiple_high, 2'd0};

  // product bits 7:0 are below the rounding point and are dropped
  always_ff @(posedge clk_decision) begin
    if (prepare[1]) begin
      accumulator <= 17'd0;
    end else if (multiply[0]) begin
      accumulator <= (step == 2'd3) ? 17'd0 : step_sum[20:4];
      nibble <= step_sum[3:0];
    end
    if (!prepare[1] && multiply[1] && step == 2'd3) begin
      product <= {step_sum[16:0], nibble};
    end
  end

  // rounded rate cost and pair cost, each register in two halves on copies
  // of its enable
  logic [19:0] rate_cost_next;
  logic [24:0] cost_next;

  assign rate_cost_next = product[20:1] + {19'd0, product[0]};
  assign cost_next = {1'b0, satd[23:0]} + {5'd0, rate_cost};

  always_ff @(posedge clk_decision) begin
    if (product_ready[0]) begin
      rate_cost[9:0] <= rate_cost_next[9:0];
    end
    if (product_ready[1]) begin
      rate_cost[19:10] <= rate_cost_next[19:10];
    end
    if (rate_cost_ready[0]) begin
      cost[12:0] <= cost_next[12:0];
    end
    if (rate_cost_ready[1]) begin
      cost[24:13] <= cost_next[24:13];
    end
  end

  // least cost, ties to the lower pair
  // the best registers double as the result word, cleared for an error job
  logic better;

  assign better = compare_pair == 4'd0 || cost < best_cost;

  always_ff @(posedge clk_decision) begin
    if (error_answer) begin
      best_cost <= 25'd0;
      best_pair <= 4'd0;
    end else if (compare[18] && better) begin
      best_cost <= cost;
      best_pair <= compare_pair;
    end
    if (error_answer) begin
      best_satd <= 24'd0;
    end else if (compare[19] && better) begin
      best_satd <= satd[23:0];
    end
  end

  // sequence; prepare, multiply, product_ready, rate_cost_ready and compare
  // are copied for the registers that they enable
  logic multiply_next;

  assign multiply_next = prepare[2] | (multiply[2] & ~(step == 2'd3 && pair == 4'd8));

  always_ff @(posedge clk_decision) begin
    if (rst) begin
      busy <= 1'b0;
      step <= 2'd0;
      pair <= 4'd0;
      compare_pair <= 4'd0;
      finish <= 1'b0;
    end else begin
      finish <= compare[20] & (compare_pair == 4'd8);
      if (start) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end
      if (prepare[2]) begin
        step <= 2'd0;
        pair <= 4'd0;
      end else if (multiply[2]) begin
        step <= step + 2'd1;
        if (step == 2'd3) begin
          pair <= pair + 4'd1;
        end
      end
      if (start) begin
        compare_pair <= 4'd0;
      end else if (compare[20]) begin
        compare_pair <= compare_pair + 4'd1;
      end
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_prepare
    (* keep *)
    always_ff @(posedge clk_decision) begin
      if (rst) begin
        prepare[c] <= 1'b0;
      end else begin
        prepare[c] <= start;
      end
    end
  end

  for (genvar c = 0; c < 3; c++) begin : g_multiply
    (* keep *)
    always_ff @(posedge clk_decision) begin
      if (rst) begin
        multiply[c] <= 1'b0;
      end else begin
        multiply[c] <= multiply_next;
      end
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_ready
    (* keep *)
    always_ff @(posedge clk_decision) begin
      if (rst) begin
        product_ready[c] <= 1'b0;
        rate_cost_ready[c] <= 1'b0;
      end else begin
        product_ready[c] <= multiply[2] & (step == 2'd3);
        rate_cost_ready[c] <= product_ready[1];
      end
    end
  end

  for (genvar c = 0; c < 21; c++) begin : g_compare
    (* keep *)
    always_ff @(posedge clk_decision) begin
      if (rst) begin
        compare[c] <= 1'b0;
      end else begin
        compare[c] <= rate_cost_ready[1];
      end
    end
  end

  // results
  assign error_answer = head_valid & (head_error != 3'd0) & ~busy;
  assign pop = finish | error_answer;

  // a copy of the push for the queue control and for each third of its two
  // data registers
  for (genvar c = 0; c < 7; c++) begin : g_res_push
    (* keep *)
    always_ff @(posedge clk_decision) begin
      if (rst) begin
        res_push[c] <= 1'b0;
      end else begin
        res_push[c] <= pop;
      end
    end
  end

  always_ff @(posedge clk_decision) begin
    if (pop) begin
      result_tag <= head_tag;
      result_error <= error_answer ? head_error : 3'd0;
    end
  end

  assign res_word = {result_tag, best_satd, best_cost, result_error, best_pair};

  // totals only for a waiting job at the head, and never into a full queue
  always @(posedge clk_decision) begin
    if (!rst) begin
      assert (!(total_valid && (busy || !head_valid || head_error != 3'd0)));
      assert (!(job_push && job_count == 2'd2 && !pop));
    end
  end

endmodule
