`timescale 1ns/1ps

module ifs_copy_checks;

  localparam int MOST_BITS = 192;
  localparam int ENGINES = 9;
  localparam int LANES = 3;
  localparam int TAPS = 8;
  localparam logic [2:0] IDLE = 3'd0;

  // The counts and widths below are those of VERT_TAPS 4. Every signal is read
  // through a width check first, because a port or vector that grows would
  // otherwise be cut or padded to fit and leave copies unchecked.
  bit     checking;
  longint edges;
  int     changes [string];

  // Copies without reset are compared from the first edge as well, because this
  // build of the bench starts every register at 0. A random start would fail them there.
  assign checking = ifs_tb.started && !ifs_tb.finished;

  initial edges = 0;

  task automatic expect_bits(input string name, input int bits, input int expected);
    if (bits != expected)
      ifs_tb.fail($sformatf("%s reads %0d bits, expected %0d", name, bits, expected));
  endtask

  // every copy against copy 0, which is the original register where one is
  // kept, and the edges at which copy 0 changed
  logic [MOST_BITS-1:0] last [string];

  task automatic same(input string group, input int bits, input int width, input int count,
                      input logic [MOST_BITS-1:0] value);
    logic [MOST_BITS-1:0] first;
    if (bits != width * count || bits > MOST_BITS)
      ifs_tb.fail($sformatf("%s reads %0d bits, expected %0d copies of %0d", group, bits, count, width));
    for (int c = 1; c < count; c++)
      for (int b = 0; b < width; b++)
        if (value[width * c + b] !== value[b]) begin
          ifs_tb.fail($sformatf("copy %0d of %s differs from copy 0", c, group));
          return;
        end
    first = value & ((MOST_BITS'(1) << width) - 1);
    if (!last.exists(group)) begin
      changes[group] = 0;
    end else if (last[group] !== first) begin
      changes[group] = changes[group] + 1;
    end
    last[group] = first;
  endtask

  `define COPIES_AT(group, path, width, count) \
    same(group, $bits(path), width, count, MOST_BITS'(path))

  `define COPIES(unit, register, width, count) \
    `COPIES_AT(`"unit register`", ifs_tb.dut.unit.register, width, count)

  always @(posedge ifs_tb.clk) begin
    if (checking) begin
      edges = edges + 1;

      // reference read
      `COPIES(u_reference_read, seg_valid, 1, 52);
      `COPIES(u_reference_read, request_valid, 1, 5);
      `COPIES(u_reference_read, request_window, 1, 2);
      `COPIES(u_reference_read, request_odd_first, 1, 2);
      `COPIES(u_reference_read, read_valid, 1, 9);
      `COPIES(u_reference_read, read_window, 1, 22);
      `COPIES(u_reference_read, read_odd_first, 1, 18);
      `COPIES(u_reference_read, pair_valid, 1, 12);

      // aligner stages, each in the low copies of its row
      expect_bits("u_reference_read pair_offset", $bits(ifs_tb.dut.u_reference_read.pair_offset), 4 * 26);
      same("u_reference_read pair_offset[0]", 11, 1, 11, MOST_BITS'(ifs_tb.dut.u_reference_read.pair_offset[0][10:0]));
      same("u_reference_read pair_offset[1]", 12, 1, 12, MOST_BITS'(ifs_tb.dut.u_reference_read.pair_offset[1][11:0]));
      same("u_reference_read pair_offset[2]", 14, 1, 14, MOST_BITS'(ifs_tb.dut.u_reference_read.pair_offset[2][13:0]));
      same("u_reference_read pair_offset[3]", 18, 1, 18, MOST_BITS'(ifs_tb.dut.u_reference_read.pair_offset[3][17:0]));

      // sequencer, tb_ren and be_tap as copy 0 of the tap valid and tap index
      `COPIES(u_sequencer, ref_rd_valid, 1, 4);
      `COPIES(u_sequencer, fe_half, 1, 7);
      `COPIES(u_sequencer, be_next, 1, 5);
      `COPIES(u_sequencer, fe_fx, 4, 6);
      expect_bits("u_sequencer tb_ren", $bits(ifs_tb.dut.u_sequencer.tb_ren), 1);
      expect_bits("u_sequencer be_tap", $bits(ifs_tb.dut.u_sequencer.be_tap), 3);
      same("u_sequencer tap_valid", $bits(ifs_tb.dut.u_sequencer.tap_valid) + 1, 1, 10,
           MOST_BITS'({ifs_tb.dut.u_sequencer.tap_valid, ifs_tb.dut.u_sequencer.tb_ren}));
      same("u_sequencer tap_index", $bits(ifs_tb.dut.u_sequencer.tap_index) + 3, 3, 37,
           MOST_BITS'({ifs_tb.dut.u_sequencer.tap_index, ifs_tb.dut.u_sequencer.be_tap}));

      // source select
      `COPIES(u_source_select, read_valid, 1, 14);
      `COPIES(u_source_select, read_buffer, 1, 11);
      `COPIES(u_source_select, src_pixels, 32, 5);

      // decision, the operand digit in a group for each of its two bit pairs
      `COPIES(u_decision, read_slot, 1, 5);
      `COPIES(u_decision, prepare, 1, 4);
      `COPIES(u_decision, multiply, 1, 3);
      `COPIES(u_decision, product_ready, 1, 2);
      `COPIES(u_decision, rate_cost_ready, 1, 2);
      `COPIES(u_decision, compare, 1, 21);
      `COPIES(u_decision, next_h, 2, 2);
      `COPIES(u_decision, next_v, 2, 2);
      `COPIES(u_decision, res_push, 1, 7);
      expect_bits("u_decision operand_digit", $bits(ifs_tb.dut.u_decision.operand_digit), 16);
      same("u_decision operand_digit[3:0]", 8, 2, 4, MOST_BITS'(ifs_tb.dut.u_decision.operand_digit[3:0]));
      same("u_decision operand_digit[7:4]", 8, 2, 4, MOST_BITS'(ifs_tb.dut.u_decision.operand_digit[7:4]));

      // result queue, ring node, lane control
      `COPIES(u_result_queue, spare_valid, 1, 7);
      `COPIES(u_ring_node, cfg_wdata, 12, 4);
      `COPIES(u_ring_node, cfg_addr, 8, 4);
      `COPIES(u_ring_node, state, 3, 8);
      `COPIES(u_lane_control, write_field, 4, 3);

      // fill, ref_group[0] as copy 0
      expect_bits("u_fill ref_group", $bits(ifs_tb.dut.u_fill.ref_group), 3);
      same("u_fill ref_odd", $bits(ifs_tb.dut.u_fill.ref_odd) + 1, 1, 3,
           MOST_BITS'({ifs_tb.dut.u_fill.ref_odd, ifs_tb.dut.u_fill.ref_group[0]}));
    end
  end

  // engines and SATD units of the nine pairs
  for (genvar p = 0; p < ENGINES; p++) begin : g_pair
    string name [8];

    initial begin
      name[0] = $sformatf("g_pair[%0d].u_engine read_first", p);
      name[1] = $sformatf("g_pair[%0d].u_engine accum_done", p);
      name[2] = $sformatf("g_pair[%0d].u_engine booth_one", p);
      name[3] = $sformatf("g_pair[%0d].u_engine booth_negative", p);
      name[4] = $sformatf("g_pair[%0d].u_engine booth_two", p);
      name[5] = $sformatf("g_pair[%0d].u_satd transform_valid", p);
      name[6] = $sformatf("g_pair[%0d].u_satd magnitude_valid", p);
      name[7] = $sformatf("g_pair[%0d].u_satd pair_clear", p);
    end

    always @(posedge ifs_tb.clk) begin
      if (checking) begin
        `COPIES_AT(name[0], ifs_tb.dut.g_pair[p].u_engine.read_first, 1, 12);
        `COPIES_AT(name[1], ifs_tb.dut.g_pair[p].u_engine.accum_done, 1, 4);
        `COPIES_AT(name[2], ifs_tb.dut.g_pair[p].u_engine.booth_one, 5, 4);
        `COPIES_AT(name[3], ifs_tb.dut.g_pair[p].u_engine.booth_negative, 5, 4);
        `COPIES_AT(name[4], ifs_tb.dut.g_pair[p].u_engine.booth_two, 5, 2);
        `COPIES_AT(name[5], ifs_tb.dut.g_pair[p].u_satd.transform_valid, 1, 4);
        `COPIES_AT(name[6], ifs_tb.dut.g_pair[p].u_satd.magnitude_valid, 1, 9);
        `COPIES_AT(name[7], ifs_tb.dut.g_pair[p].u_satd.pair_clear, 1, 2);
      end
    end
  end

  // cfg_addr loads hold_addr, a ring_clk register, and may change only at the
  // edge that ends a capture cycle, the node idle with the synchronized request
  // high outside rst
  logic [31:0] addr_before;
  bit          capture_before;
  bit          addr_known;
  longint      addr_changes;

  initial begin
    addr_known = 1'b0;
    addr_changes = 0;
  end

  always @(posedge ifs_tb.clk) begin
    logic [31:0] addr;
    bit capture;
    if (checking) begin
      expect_bits("u_ring_node cfg_addr", $bits(ifs_tb.dut.u_ring_node.cfg_addr), 32);
      expect_bits("u_ring_node state", $bits(ifs_tb.dut.u_ring_node.state), 24);
      expect_bits("u_ring_node request_clk", $bits(ifs_tb.dut.u_ring_node.request_clk), 1);
      expect_bits("u_ring_node rst", $bits(ifs_tb.dut.u_ring_node.rst), 1);
      addr = ifs_tb.dut.u_ring_node.cfg_addr;
      capture = ifs_tb.dut.u_ring_node.state[0] == IDLE && ifs_tb.dut.u_ring_node.request_clk
                && !ifs_tb.dut.u_ring_node.rst;
      if (addr_known && addr !== addr_before) begin
        if (!capture_before)
          ifs_tb.fail($sformatf("cfg_addr changed from %h to %h outside a capture cycle", addr_before, addr));
        addr_changes = addr_changes + 1;
      end
      addr_before = addr;
      capture_before = capture;
      addr_known = 1'b1;
    end
  end

  final begin
    int groups;
    int still;
    string line;
    groups = 0;
    still = 0;
    line = "";
    foreach (changes[group]) begin
      groups = groups + 1;
      if (changes[group] == 0) begin
        still = still + 1;
        line = {line, " ", group};
      end
    end
    $display("internal: %0d copy groups compared at %0d edges, %0d never changed:%s", groups, edges, still,
             (still == 0) ? " none" : line);
    $display("internal: cfg_addr changed at %0d edges, each after a capture cycle", addr_changes);
  end

  `undef COPIES
  `undef COPIES_AT

endmodule

bind ifs_tb ifs_copy_checks u_copy_checks ();
