`timescale 1ns/1ps

module ifs_datapath_checks;

  localparam int ENGINES = 9;
  localparam int LANES = 4;
  localparam int KERNELS = 3;
  localparam int ENGINE_WIDTH = 22;
  localparam int LANE_WIDTH = 19;

  // rounded prediction bins: below -1, -1, 0, 1 to 254, 255, 256, above 256
  localparam int BINS = 7;

  function automatic string bin_name(input int b);
    case (b)
      0: return "<-1";
      1: return "-1";
      2: return "0";
      3: return "1..254";
      4: return "255";
      5: return "256";
      default: return ">256";
    endcase
  endfunction

  // the counts and widths below are those of VERT_TAPS 4
  bit     checking;
  string  test;

  assign checking = ifs_tb.started && !ifs_tb.finished;

  // Longest carry of an add: bits from the one that generates it to the last one that
  // passes it on to a sum bit. Past 16 the carry needs the last level of a prefix tree.
  function automatic int carry_span(input logic [31:0] a, input logic [31:0] b, input bit carry_in,
                                    input int width);
    int span;
    int longest;
    span = carry_in ? 1 : 0;
    longest = 0;
    for (int i = 0; i < width - 1; i++) begin
      if (a[i] & b[i]) span = 1;
      else if ((a[i] ^ b[i]) && span > 0) span = span + 1;
      else span = 0;
      if (span > longest) longest = span;
    end
    return longest;
  endfunction

  // residual of release 1.0: carry-propagate add, clip, then the subtraction
  function automatic logic [8:0] residual_reference(input logic [ENGINE_WIDTH-1:0] sum,
                                                    input logic [ENGINE_WIDTH-1:0] carry,
                                                    input logic [7:0] source);
    logic [ENGINE_WIDTH-1:0] total;
    logic [10:0] rounded;
    logic [7:0] prediction;
    total = sum + carry;
    rounded = total[21:11];
    prediction = rounded[10] ? 8'd0 : (|rounded[9:8]) ? 8'd255 : rounded[7:0];
    return {1'b0, source} - {1'b0, prediction};
  endfunction

  function automatic int bin_of(input int rounded);
    if (rounded < -1) return 0;
    if (rounded == -1) return 1;
    if (rounded == 0) return 2;
    if (rounded < 255) return 3;
    if (rounded == 255) return 4;
    if (rounded == 256) return 5;
    return 6;
  endfunction

  // residual coverage over every engine and lane
  longint residuals;
  longint residual_bin [BINS][3];
  longint boundary [4];
  longint total_carry11 [2];
  longint folded_carry11 [2];
  longint long_total;
  longint long_folded;
  int     rounded_min;
  int     rounded_max;
  int     total_span_max;
  int     folded_span_max;

  // lane sum coverage, and the pixel values that the lanes recoded
  bit     pixel_seen [256];
  longint samples;
  longint filtered;
  longint lane_carry3 [2];
  longint long_lane;
  int     lane_min;
  int     lane_max;
  int     lane_span_max;

  // window row coverage
  longint reads;
  longint pass_resets;
  longint back_to_back;
  int     row_min;
  int     row_max;
  int     strip_row_max;

  initial begin
    residuals = 0;
    for (int b = 0; b < BINS; b++)
      for (int s = 0; s < 3; s++)
        residual_bin[b][s] = 0;
    for (int k = 0; k < 4; k++) boundary[k] = 0;
    total_carry11 = '{0, 0};
    folded_carry11 = '{0, 0};
    long_total = 0;
    long_folded = 0;
    rounded_min = 1024;
    rounded_max = -1025;
    total_span_max = 0;
    folded_span_max = 0;
    samples = 0;
    filtered = 0;
    lane_carry3 = '{0, 0};
    long_lane = 0;
    lane_min = 1 << 20;
    lane_max = -1;
    lane_span_max = 0;
    reads = 0;
    pass_resets = 0;
    back_to_back = 0;
    row_min = 128;
    row_max = -1;
    strip_row_max = -1;
    if (!$value$plusargs("test=%s", test)) test = "";
  end

  // residual against release 1.0's arithmetic, at every residual register load
  for (genvar p = 0; p < ENGINES; p++) begin : g_engine
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      always @(posedge ifs_tb.clk) begin
        logic [ENGINE_WIDTH-1:0] sum;
        logic [ENGINE_WIDTH-1:0] carry;
        logic [ENGINE_WIDTH-1:0] total;
        logic [7:0] source;
        logic [8:0] expected;
        logic [8:0] received;
        int rounded;
        int source_bin;
        int span;
        logic [11:0] low_total;
        logic [11:0] low_folded;
        if (checking && !ifs_tb.dut.g_pair[p].u_engine.rst && ifs_tb.dut.g_pair[p].u_engine.accum_done[l]) begin
          sum = ifs_tb.dut.g_pair[p].u_engine.lane_tree[l].accum_sum;
          carry = ifs_tb.dut.g_pair[p].u_engine.lane_tree[l].accum_carry;
          source = ifs_tb.dut.g_pair[p].u_engine.lane_tree[l].source;
          received = ifs_tb.dut.g_pair[p].u_engine.lane_tree[l].difference;
          expected = residual_reference(sum, carry, source);
          if (received !== expected)
            ifs_tb.fail($sformatf("g_pair[%0d].u_engine lane %0d residual %0d, expected %0d (sum %h carry %h source %0d)",
                                  p, l, $signed(received), $signed(expected), sum, carry, source));

          total = sum + carry;
          rounded = $signed(total[21:11]);
          source_bin = (source == 8'd0) ? 0 : (source == 8'd255) ? 1 : 2;
          residuals = residuals + 1;
          residual_bin[bin_of(rounded)][source_bin] = residual_bin[bin_of(rounded)][source_bin] + 1;
          if (rounded < rounded_min) rounded_min = rounded;
          if (rounded > rounded_max) rounded_max = rounded;

          // the sums next to the clip edges; every tap is even, so the sum is too
          case ($signed(total))
            -2: boundary[0] = boundary[0] + 1;
            0: boundary[1] = boundary[1] + 1;
            255 * 2048 + 2046: boundary[2] = boundary[2] + 1;
            256 * 2048: boundary[3] = boundary[3] + 1;
            default: ;
          endcase

          low_total = {1'b0, sum[10:0]} + {1'b0, carry[10:0]};
          low_folded = {1'b0, ifs_tb.dut.g_pair[p].u_engine.lane_tree[l].fold_sum[10:0]}
                     + {1'b0, ifs_tb.dut.g_pair[p].u_engine.lane_tree[l].fold_carry[10:0]} + 12'd1;
          total_carry11[low_total[11]] += 1;
          folded_carry11[low_folded[11]] += 1;
          span = carry_span(32'(sum), 32'(carry), 1'b0, ENGINE_WIDTH);
          if (span > total_span_max) total_span_max = span;
          if (span > 16) long_total = long_total + 1;
          span = carry_span(32'(ifs_tb.dut.g_pair[p].u_engine.lane_tree[l].fold_sum),
                            32'(ifs_tb.dut.g_pair[p].u_engine.lane_tree[l].fold_carry), 1'b1, ENGINE_WIDTH);
          if (span > folded_span_max) folded_span_max = span;
          if (span > 16) long_folded = long_folded + 1;
        end
      end
    end
  end

  // lane sum against a plain add, in every cycle with valid tree rows
  for (genvar h = 0; h < KERNELS; h++) begin : g_kernel
    always @(posedge ifs_tb.clk) begin
      logic [LANE_WIDTH-1:0] low;
      logic [LANE_WIDTH-1:0] high;
      logic [LANE_WIDTH-1:0] sum;
      logic [15:0] received;
      logic [3:0] low_sum;
      int span;
      if (checking && ifs_tb.dut.u_lane_control.tree_valid) begin
        low = ifs_tb.dut.g_kernel[h].g_strip[0].u_lane.final_rows[LANE_WIDTH-1:0];
        high = ifs_tb.dut.g_kernel[h].g_strip[0].u_lane.final_rows[2*LANE_WIDTH-1:LANE_WIDTH];
        received = ifs_tb.dut.g_kernel[h].g_strip[0].u_lane.rounded;
        sum = low + high;
        if (received !== sum[18:3])
          ifs_tb.fail($sformatf("g_kernel[%0d] lane sum %h, expected %h (rows %h and %h)",
                                h, received, sum[18:3], low, high));
        samples = samples + 1;
        low_sum = {1'b0, low[2:0]} + {1'b0, high[2:0]};
        lane_carry3[low_sum[3]] += 1;
        if (int'(sum) < lane_min) lane_min = int'(sum);
        if (int'(sum) > lane_max) lane_max = int'(sum);
        span = carry_span(32'(low), 32'(high), 1'b0, LANE_WIDTH);
        if (span > lane_span_max) lane_span_max = span;
        if (span > 16) long_lane = long_lane + 1;
      end
    end

    // every written sample against the filter sum of the segment and taps that the lane
    // loaded under the same tag
    logic [87:0] segment [128];
    logic [71:0] segment_taps [128];

    always @(posedge ifs_tb.clk) begin
      int column;
      int total;
      logic [15:0] expected;
      if (checking && ifs_tb.dut.u_lane_control.seg_valid) begin
        segment[ifs_tb.dut.u_lane_control.seg_tag] = ifs_tb.dut.g_kernel[h].g_strip[0].u_lane.seg_pixels;
        segment_taps[ifs_tb.dut.u_lane_control.seg_tag] = ifs_tb.dut.g_kernel[h].g_strip[0].u_lane.coef;
        for (int p = 0; p < 11; p++)
          pixel_seen[ifs_tb.dut.g_kernel[h].g_strip[0].u_lane.seg_pixels[8*p +: 8]] = 1'b1;
      end
      if (checking && !ifs_tb.dut.u_lane_control.rst && ifs_tb.dut.u_lane_control.write_valid) begin
        column = -1;
        for (int c = 0; c < 4; c++)
          if (ifs_tb.dut.u_lane_control.write_field[0] == 4'(1 << c)) column = c;
        if (column < 0) begin
          ifs_tb.fail($sformatf("g_kernel[%0d] sample written with field %b", h,
                                ifs_tb.dut.u_lane_control.write_field[0]));
        end else begin
          total = 16388;
          for (int t = 0; t < 8; t++)
            total += int'($signed(segment_taps[ifs_tb.dut.u_lane_control.write_tag][9*t +: 9]))
                   * int'(segment[ifs_tb.dut.u_lane_control.write_tag][8*(column+t) +: 8]);
          expected = 16'(total >>> 3);
          if (ifs_tb.dut.g_kernel[h].g_strip[0].u_lane.sample !== expected)
            ifs_tb.fail($sformatf("g_kernel[%0d] sample %0d of tag %h column %0d, expected %0d from its segment",
                                  h, ifs_tb.dut.g_kernel[h].g_strip[0].u_lane.sample,
                                  ifs_tb.dut.u_lane_control.write_tag, column, expected));
          filtered = filtered + 1;
        end
      end
    end
  end

  // The sequencer's window-row counter of release 1.0, kept here, against the row that the
  // reference read forms from the first row and the strip row of the tag.
  logic [6:0] counted_row;
  logic [6:0] issued_row;
  bit         issued;
  bit         last_pass_ended;

  initial begin
    issued = 1'b0;
    last_pass_ended = 1'b0;
  end

  always @(posedge ifs_tb.clk) begin
    if (checking) begin
      if (ifs_tb.dut.u_sequencer.rst && ifs_tb.dut.u_sequencer.fe_pass)
        pass_resets = pass_resets + 1;
      if (ifs_tb.dut.u_sequencer.job_start && last_pass_ended)
        back_to_back = back_to_back + 1;
      last_pass_ended = ifs_tb.dut.u_sequencer.fe_pass_end && ifs_tb.dut.u_sequencer.fe_pass_last;

      if (ifs_tb.dut.u_sequencer.fe_issue) begin
        if (ifs_tb.dut.u_sequencer.fe_row0 + 7'(ifs_tb.dut.u_sequencer.fe_r) !== counted_row)
          ifs_tb.fail($sformatf("window row %0d + strip row %0d at an issue, the row counter reads %0d",
                                ifs_tb.dut.u_sequencer.fe_row0, ifs_tb.dut.u_sequencer.fe_r, counted_row));
        issued_row <= counted_row;
        issued = 1'b1;
      end

      if (!ifs_tb.dut.u_reference_read.rst && ifs_tb.dut.u_reference_read.ref_rd_valid[0]) begin
        if (!issued || ifs_tb.dut.u_reference_read.row !== issued_row)
          ifs_tb.fail($sformatf("reference read of window row %0d (first row %0d, tag %h), the row counter issued %0d",
                                ifs_tb.dut.u_reference_read.row, ifs_tb.dut.u_reference_read.ref_rd_row0,
                                ifs_tb.dut.u_reference_read.ref_rd_tag, issued_row));
        if (ifs_tb.dut.u_reference_read.row > 7'd79)
          ifs_tb.fail($sformatf("reference read of window row %0d", ifs_tb.dut.u_reference_read.row));
        reads = reads + 1;
        if (int'(ifs_tb.dut.u_reference_read.row) < row_min) row_min = int'(ifs_tb.dut.u_reference_read.row);
        if (int'(ifs_tb.dut.u_reference_read.row) > row_max) row_max = int'(ifs_tb.dut.u_reference_read.row);
        if (int'(ifs_tb.dut.u_reference_read.ref_rd_tag[5:0]) > strip_row_max)
          strip_row_max = int'(ifs_tb.dut.u_reference_read.ref_rd_tag[5:0]);
      end

      if (ifs_tb.dut.u_sequencer.fe_pass_start)
        counted_row <= ifs_tb.dut.u_sequencer.fe_row0;
      else if (ifs_tb.dut.u_sequencer.fe_pass && ifs_tb.dut.u_sequencer.fe_beat == 2'd3)
        counted_row <= counted_row + 7'd1;
    end
  end

  // coverage, and the bins that the extremes case must reach
  final begin
    string line;
    string missing;
    int values;
    values = 0;
    for (int v = 0; v < 256; v++) values += pixel_seen[v];
    line = "";
    for (int b = 0; b < BINS; b++)
      line = {line, $sformatf(" %s %0d/%0d/%0d", bin_name(b), residual_bin[b][0], residual_bin[b][1],
                              residual_bin[b][2])};
    $display("internal: residual %0d checked, rounded %0d to %0d, by rounded value with source 0/255/other:%s",
             residuals, rounded_min, rounded_max, line);
    $display("internal: residual sums -2 %0d, 0 %0d, 524286 %0d, 524288 %0d; carry into bit 11 %0d/%0d (sum) %0d/%0d (folded); longest carry %0d bits (sum, %0d over 16), %0d bits (folded, %0d over 16)",
             boundary[0], boundary[1], boundary[2], boundary[3], total_carry11[1], total_carry11[0],
             folded_carry11[1], folded_carry11[0], total_span_max, long_total, folded_span_max, long_folded);
    $display("internal: lane sum %0d checked, %0d to %0d, carry into bit 3 %0d/%0d, longest carry %0d bits (%0d over 16); %0d samples checked against their segment, %0d pixel values loaded",
             samples, lane_min, lane_max, lane_carry3[1], lane_carry3[0], lane_span_max, long_lane, filtered, values);
    $display("internal: window row %0d reads checked, rows %0d to %0d, strip row up to %0d, %0d resets in a pass, %0d jobs started right after the last pass of the one before",
             reads, row_min, row_max, strip_row_max, pass_resets, back_to_back);

    if (test == "extremes") begin
      missing = "";
      for (int b = 0; b < BINS; b++)
        if (b != 3 && (residual_bin[b][0] == 0 || residual_bin[b][1] == 0))
          missing = {missing, $sformatf(" rounded %s with source 0 or 255", bin_name(b))};
      for (int k = 0; k < 4; k++)
        if (boundary[k] == 0) missing = {missing, $sformatf(" sum %0d", (k == 0) ? -2 : (k == 1) ? 0 : (k == 2) ? 524286 : 524288)};
      if (row_min != 0 || row_max != 78 || strip_row_max != 38)
        missing = {missing, " window rows 0 and 78 and strip row 38"};
      if (missing != "")
        $display("BENCH FAIL internal: the extremes case missed:%s", missing);
    end
  end

endmodule

bind ifs_tb ifs_datapath_checks u_datapath_checks ();
