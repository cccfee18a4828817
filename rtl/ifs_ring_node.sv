module ifs_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        clk,
  input  logic        rst,
  input  logic        ring_rst_clk,
  input  logic        clk_cfg,
  output logic        cfg_wr_en,
  output logic [3:0][7:0] cfg_addr,
  output logic [3:0][11:0] cfg_wdata,
  output logic [1:0][7:0] cfg_entry_low,
  output logic [1:0][7:0] cfg_entry_high,
  output logic        cfg_gate_en,
  output logic [7:0]  gating_control,
  input  logic [11:0] cfg_rdata,
  input  logic [15:0] status,
  input  logic [15:0] result_count
);

  localparam logic [1:0] COMMAND_WRITE = 2'd0;
  localparam logic [1:0] COMMAND_READ = 2'd1;
  localparam logic [1:0] COMMAND_COLLECT = 2'd2;
  localparam logic [1:0] COMMAND_NONE = 2'd3;

  localparam logic [1:0] STATUS_ACCEPTED = 2'd1;
  localparam logic [1:0] STATUS_BUSY = 2'd2;

  localparam logic [7:0] ADDRESS_GATING = 8'h80;
  localparam logic [7:0] ADDRESS_STATUS = 8'h81;
  localparam logic [7:0] ADDRESS_RESULTS = 8'h82;

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_GATE = 3'd1;
  localparam logic [2:0] STATE_WRITE = 3'd2;
  localparam logic [2:0] STATE_FETCH = 3'd3;
  localparam logic [2:0] STATE_READ = 3'd4;
  localparam logic [2:0] STATE_DONE = 3'd5;

  logic        armed;
  logic        byte_valid;
  logic [1:0]  byte_index;
  logic        first_byte;
  logic [3:0]  hops;
  logic [1:0]  command;
  logic        addressed;
  logic        transfer_command;
  logic        crossing_free;
  logic        accept;
  logic [1:0]  status_out;
  logic        frame_transfer;
  logic        frame_collect;
  logic        transfer_byte;
  logic        collect_byte;
  logic        request;
  logic        read_pending;
  logic        ack_ring;
  logic        hold_read;
  logic [7:0]  hold_addr;
  logic [15:0] hold_data;
  logic [15:0] read_value;
  logic [7:0]  out_data;
  logic        out_valid_q;
  logic [7:0]  out_data_q;

  logic        request_clk;
  logic [7:0][2:0] state;
  logic [2:0]  next_state;
  logic [5:1]  capture;
  logic        ack;
  logic [15:0] read_data;
  logic [11:0] rate_value;
  logic [15:0] register_value;

  // byte framing
  assign byte_valid = ring_in_valid & armed;
  assign first_byte = byte_valid & (byte_index == 2'd0);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      armed <= 1'b0;
    end else if (!ring_in_valid) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst || !byte_valid) begin
      byte_index <= 2'd0;
    end else begin
      byte_index <= byte_index + 2'd1;
    end
  end

  // header decode
  assign hops = ring_in_data[7:4];
  assign command = ring_in_data[3:2];
  assign addressed = hops == 4'd0;
  assign transfer_command = (command == COMMAND_WRITE) | (command == COMMAND_READ);
  assign crossing_free = ~request & ~ack_ring;

  always_comb begin
    case (command)
      COMMAND_WRITE: accept = crossing_free;
      COMMAND_READ: accept = crossing_free;
      COMMAND_COLLECT: accept = ~read_pending;
      default: accept = 1'b0;
    endcase
  end

  assign status_out = (addressed && command != COMMAND_NONE) ? (accept ? STATUS_ACCEPTED : STATUS_BUSY)
                                                              : ring_in_data[1:0];

  // frame in passage
  always_ff @(posedge ring_clk) begin
    if (ring_rst || !byte_valid) begin
      frame_transfer <= 1'b0;
      frame_collect <= 1'b0;
    end else if (first_byte) begin
      frame_transfer <= addressed & transfer_command & accept;
      frame_collect <= addressed & (command == COMMAND_COLLECT) & accept;
    end else if (byte_index == 2'd3) begin
      frame_transfer <= 1'b0;
      frame_collect <= 1'b0;
    end
  end

  assign transfer_byte = byte_valid & frame_transfer;

  // the crossing is free while these load, so the clk side never samples them changing
  always_ff @(posedge ring_clk) begin
    if (first_byte && addressed && transfer_command && accept) begin
      hold_read <= command == COMMAND_READ;
    end
    if (transfer_byte && byte_index == 2'd1) begin
      hold_addr <= ring_in_data;
    end
    if (transfer_byte && byte_index == 2'd2) begin
      hold_data[7:0] <= ring_in_data;
    end
    if (transfer_byte && byte_index == 2'd3) begin
      hold_data[15:8] <= ring_in_data;
    end
  end

  // request and acknowledge, ring side
  ifs_sync #(.WIDTH(1), .STAGES(2)) ack_sync (
    .clk(ring_clk),
    .d  (ack),
    .q  (ack_ring)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request <= 1'b0;
      read_pending <= 1'b0;
    end else if (transfer_byte && byte_index == 2'd3) begin
      request <= 1'b1;
      read_pending <= hold_read;
    end else if (request && ack_ring) begin
      request <= 1'b0;
      read_pending <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      read_value <= 16'd0;
    end else if (request && ack_ring && hold_read) begin
      read_value <= read_data;
    end
  end

  // ring output
  assign collect_byte = byte_valid & frame_collect;
  assign out_data = first_byte                             ? {hops - 4'd1, command, status_out}
                  : (collect_byte && byte_index == 2'd2) ? read_value[7:0]
                  : (collect_byte && byte_index == 2'd3) ? read_value[15:8]
                  : ring_in_data;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= byte_valid;
    end
    out_data_q <= out_data;
  end

  assign ring_out_valid = out_valid_q & ~ring_rst;
  assign ring_out_data = out_data_q & {8{~ring_rst}};

  // request and acknowledge, clk side
  ifs_sync #(.WIDTH(1), .STAGES(2)) request_sync (
    .clk(clk),
    .d  (request),
    .q  (request_clk)
  );

  // a transfer cut by rst starts again when rst ends, because rst clears the tables
  always_comb begin
    next_state = state[0];
    case (state[0])
      STATE_IDLE: begin
        if (request_clk && !rst) begin
          next_state = hold_read ? STATE_FETCH : STATE_GATE;
        end
      end
      STATE_GATE: next_state = rst ? STATE_IDLE : STATE_WRITE;
      STATE_WRITE: next_state = rst ? STATE_IDLE : STATE_DONE;
      STATE_FETCH: next_state = rst ? STATE_IDLE : STATE_READ;
      STATE_READ: next_state = rst ? STATE_IDLE : STATE_DONE;
      STATE_DONE: begin
        if (!request_clk) begin
          next_state = STATE_IDLE;
        end
      end
      default: next_state = STATE_IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (ring_rst_clk) begin
      ack <= 1'b0;
      cfg_gate_en <= 1'b0;
      cfg_wr_en <= 1'b0;
    end else begin
      ack <= next_state == STATE_DONE;
      cfg_gate_en <= next_state == STATE_GATE;
      cfg_wr_en <= next_state == STATE_WRITE;
    end
  end

  // The state is copied for the registers that it enables: 0 runs the
  // sequence, 1 to 4 load the write data copies and the rate table selects,
  // 5 the address, 6 the rate value and 7 the read data. A transfer leaves idle exactly when
  // request_clk is high outside rst, so the loads test that directly.
  for (genvar c = 0; c < 8; c++) begin : g_state
    (* keep *)
    always_ff @(posedge clk) begin
      if (ring_rst_clk) begin
        state[c] <= STATE_IDLE;
      end else begin
        state[c] <= next_state;
      end
    end

    if (c > 0 && c < 6) begin : g_capture
      assign capture[c] = state[c] == STATE_IDLE && request_clk && !rst;
    end
  end

  // the address in a copy for each half of the register read (0 and 3) and
  // for each half of the rate tables (1 and 2)
  for (genvar c = 0; c < 4; c++) begin : g_cfg_addr
    (* keep *)
    always_ff @(posedge clk) begin
      if (capture[5]) begin
        cfg_addr[c] <= hold_addr;
      end
    end
  end

  // The rate table address is decoded here into a one-hot low and high
  // select for each half of the tables, so that the table read starts at a
  // register. They load at the address's edge from hold_addr, which is held
  // stable while the request is up, and each takes one write data enable.
  for (genvar h = 0; h < 2; h++) begin : g_cfg_entry
    (* keep *)
    always_ff @(posedge clk) begin
      if (capture[1+2*h]) begin
        cfg_entry_low[h] <= 8'd1 << hold_addr[2:0];
      end
      if (capture[2+2*h]) begin
        cfg_entry_high[h] <= (hold_addr[6] == 1'(h)) ? 8'd1 << hold_addr[5:3] : 8'd0;
      end
    end
  end

  // the write data in a copy for each quarter of the rate tables; bits 15:12
  // reach no register
  for (genvar c = 0; c < 4; c++) begin : g_cfg_wdata
    (* keep *)
    always_ff @(posedge clk) begin
      if (capture[1+c]) begin
        cfg_wdata[c] <= hold_data[11:0];
      end
    end
  end

  // register read, the rate table mux gets a cycle of its own
  always_ff @(posedge clk) begin
    if (state[6] == STATE_FETCH) begin
      rate_value <= cfg_rdata;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_register_value
    localparam int C = 3 * h;

    logic [15:0] value;

    assign value = !cfg_addr[C][7]                ? {4'd0, rate_value}
                 : (cfg_addr[C] == ADDRESS_GATING)  ? {8'd0, gating_control}
                 : (cfg_addr[C] == ADDRESS_STATUS)  ? status
                 : (cfg_addr[C] == ADDRESS_RESULTS) ? result_count
                 : 16'd0;
    assign register_value[8*h +: 8] = value[8*h +: 8];
  end

  always_ff @(posedge clk) begin
    if (state[7] == STATE_READ) begin
      read_data <= register_value;
    end
  end

  // gating control
  always_ff @(posedge clk_cfg) begin
    if (rst) begin
      gating_control <= 8'd0;
    end else if (cfg_wr_en && cfg_addr[0] == ADDRESS_GATING) begin
      gating_control <= cfg_wdata[0][7:0];
    end
  end

endmodule
