`timescale 1ns/1ps

module ifs_tb;

  localparam int SCRIPT_WORDS = 16384;
  localparam int WINDOW_IMAGES = 8;
  localparam int SOURCE_IMAGES = 8;
  localparam int WINDOW_BEATS = 400;
  localparam int SOURCE_BEATS = 256;
  localparam int FIFO_DEPTH = 4096;
  localparam int RESULT_LOG = 4096;
  localparam int RING_SLOTS = 16;
  localparam int SCHEDULE_DEPTH = 512;
  localparam int RING_LATENCY = 1;
  localparam real RING_PERIOD = 10.0;
  localparam int BLOCK16_LIMIT = 600;

  // a reset reaches its synchronizer output within three edges
  localparam int RESET_ENTRY_CYCLES = 3;
  localparam int RESET_EXIT_CYCLES = 3;
  localparam int RING_RESET_ENTRY_CYCLES = 3;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_JOB = 8'h01;
  localparam logic [7:0] OP_REF_FILL = 8'h02;
  localparam logic [7:0] OP_SRC_FILL = 8'h03;
  localparam logic [7:0] OP_WAIT = 8'h04;
  localparam logic [7:0] OP_QUIET = 8'h05;
  localparam logic [7:0] OP_WAIT_JOBS = 8'h06;
  localparam logic [7:0] OP_WAIT_FILLS = 8'h07;
  localparam logic [7:0] OP_GAPS = 8'h08;
  localparam logic [7:0] OP_STALL = 8'h09;
  localparam logic [7:0] OP_WAIT_BEAT = 8'h0a;
  localparam logic [7:0] OP_WAIT_STALL = 8'h0b;
  localparam logic [7:0] OP_WAIT_RESULTS = 8'h0d;
  localparam logic [7:0] OP_CHECK_BEATS = 8'h0e;
  localparam logic [7:0] OP_RESET = 8'h10;
  localparam logic [7:0] OP_PERF = 8'h11;
  localparam logic [7:0] OP_IDLE = 8'h12;
  localparam logic [7:0] OP_RACE = 8'h13;
  localparam logic [7:0] OP_RACE_CHECK = 8'h14;
  localparam logic [7:0] OP_RING = 8'h20;
  localparam logic [7:0] OP_RING_WAIT = 8'h21;
  localparam logic [7:0] OP_RING_RESET = 8'h22;
  localparam logic [7:0] OP_PHASE = 8'h30;
  localparam logic [7:0] OP_WATCHDOG = 8'h31;

  localparam int RING_CHAIN = 0;
  localparam int RING_RESEND = 1;
  localparam int RING_COLLECT = 2;
  localparam int RING_ALTERNATE = 3;
  localparam int RING_COUNT = 4;
  localparam int RING_UNCHECKED = 5;

  // ports
  logic clk = 1'b0;
  logic rst_n;
  logic ring_clk = 1'b0;
  logic ring_rst_n;
  logic job_valid;
  logic job_ready;
  logic [127:0] job_data;
  logic ref_fill_valid;
  logic ref_fill_ready;
  logic ref_fill_window;
  logic ref_fill_last;
  logic [127:0] ref_fill_data;
  logic src_fill_valid;
  logic src_fill_ready;
  logic src_fill_buffer;
  logic src_fill_last;
  logic [127:0] src_fill_data;
  logic res_valid;
  logic res_ready;
  logic [63:0] res_data;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en;
  logic scan_mode;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  // other sizes come from make bench-sizes, which defines IFS_VERT_TAPS
`ifdef IFS_VERT_TAPS
  ifs #(.VERT_TAPS(`IFS_VERT_TAPS)) dut (
`else
  ifs dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_data(job_data),
    .ref_fill_valid(ref_fill_valid),
    .ref_fill_ready(ref_fill_ready),
    .ref_fill_window(ref_fill_window),
    .ref_fill_last(ref_fill_last),
    .ref_fill_data(ref_fill_data),
    .src_fill_valid(src_fill_valid),
    .src_fill_ready(src_fill_ready),
    .src_fill_buffer(src_fill_buffer),
    .src_fill_last(src_fill_last),
    .src_fill_data(src_fill_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case data
  logic [255:0] script [SCRIPT_WORDS];
  logic [127:0] windows [WINDOW_IMAGES * WINDOW_BEATS];
  logic [127:0] sources [SOURCE_IMAGES * SOURCE_BEATS];
  string test_name;
  int seed;
  real period;
  int phase;
  bit started = 1'b0;
  bit finished;
  bit trace;
  bit expect_held;

  // clocks
  real clk_high;
  real clk_low;
  real last_clk_edge;
  real last_ring_edge;

  initial begin
    last_clk_edge = 0.0;
    period = 0.889;
    if ($value$plusargs("period_ns=%f", period)) begin
    end
    clk_high = $floor(period * 500.0) / 1000.0;
    clk_low = period - clk_high;
    forever begin
      #(clk_low);
      clk = 1'b1;
      last_clk_edge = $realtime;
      #(clk_high);
      clk = 1'b0;
    end
  end

  initial begin
    last_ring_edge = 0.0;
    #3.7;
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b1;
      last_ring_edge = $realtime;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
    end
  end

  // shared state
  longint cycle;
  longint ring_cycle;
  int rst_low_edges;
  int rst_high_edges;
  int ring_low_edges;
  bit main_in_reset;
  bit main_reset_seen;
  bit main_reset_active;
  bit ring_reset_active;
  int main_resets;
  int ring_resets;
  longint watchdog_cycles;

  // job stream
  int job_fifo [FIFO_DEPTH];
  int job_head;
  int job_tail;
  bit job_active;
  int job_word;
  int job_gap;
  int jobs_accepted;

  // results expected, in order
  int expect_fifo [FIFO_DEPTH];
  int expect_item [FIFO_DEPTH];
  longint expect_accept [FIFO_DEPTH];
  int expect_head;
  int expect_tail;
  int results_total;
  int results_since_reset;
  int results_dropped;
  longint result_cycle [RESULT_LOG];
  real result_ns [RESULT_LOG];
  bit result_hold;
  logic [63:0] result_held;
  longint last_latency;
  int race_old;
  int race_new;

  // fill streams, 0 reference and 1 source
  int fill_fifo [2][FIFO_DEPTH];
  int fill_head [2];
  int fill_tail [2];
  bit fill_active [2];
  bit fill_offer [2];
  int fill_word [2];
  int fill_beat [2];
  int fill_gap [2];
  int fill_accepted [2];
  int fills_done [2];
  int word_beats [SCRIPT_WORDS];
  bit word_done [SCRIPT_WORDS];
  logic [127:0] fill_data [2];
  logic fill_select [2];
  logic fill_last [2];

  // random gaps, in 1/256
  int job_gap_chance;
  int fill_gap_chance [2];
  int res_low_chance;
  int gap_length;
  int ring_resend_gap;

  // result stall
  int stall_cycles;
  bit stall_check;
  int stall_min;
  int stall_max;
  int stall_accepted;

  // ring driver
  int ring_fifo [FIFO_DEPTH];
  int ring_head;
  int ring_tail;
  bit ring_busy;
  int slot_word [RING_SLOTS];
  int slot_attempts [RING_SLOTS];
  logic [31:0] slot_return [RING_SLOTS];
  bit slot_resend [RING_SLOTS];
  int slot_count;
  bit schedule_valid [SCHEDULE_DEPTH];
  logic [7:0] schedule_data [SCHEDULE_DEPTH];
  int schedule_slot [SCHEDULE_DEPTH];
  int schedule_byte [SCHEDULE_DEPTH];
  bit schedule_fire [SCHEDULE_DEPTH];
  int schedule_length;
  int schedule_position;
  int fire_main_length;
  int fire_ring_length;
  int fire_hold;
  bit fire_pending;
  int ring_outstanding;
  bit history_valid [RING_LATENCY];
  int history_slot [RING_LATENCY];
  int history_byte [RING_LATENCY];
  bit history_marker [RING_LATENCY];
  bit ring_ignore;
  bit ring_held_mode;
  bit ring_finishing;
  int ring_run;
  bit ring_held;
  int ring_hold;
  int ring_hold_cycles;
  int ring_frames;
  int ring_busy_frames;

  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("at %0t ps, clk cycle %0d, ring cycle %0d, phase %0d", $time, cycle, ring_cycle, phase);
      $display("BENCH FAIL %s", reason);
      $finish;
    end
  endtask

  function automatic bit chance(input int per256);
    return ($urandom % 256) < per256;
  endfunction

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic int gap_draw();
    int length;
    length = 1 + ($urandom % gap_length);
    if (chance(16)) length = length * 8;
    return length;
  endfunction

  // reset edge counts
  always @(posedge clk) begin
    if (!started) begin
    end else if (!rst_n) begin
      if (rst_low_edges < 1000000) rst_low_edges = rst_low_edges + 1;
      rst_high_edges = 0;
    end else begin
      if (rst_high_edges < 1000000) rst_high_edges = rst_high_edges + 1;
      rst_low_edges = 0;
    end
  end

  always @(posedge ring_clk) begin
    if (!started) begin
    end else if (!ring_rst_n) begin
      if (ring_low_edges < 1000000) ring_low_edges = ring_low_edges + 1;
    end else begin
      ring_low_edges = 0;
    end
  end

  // main domain reset check
  task automatic enter_main_reset();
    main_in_reset = 1'b1;
    main_reset_seen = 1'b1;
    main_resets = main_resets + 1;
    results_dropped = results_dropped + (expect_tail - expect_head);
    expect_head = expect_tail;
    results_since_reset = 0;
    result_hold = 1'b0;
    job_gap = 0;
    for (int s = 0; s < 2; s++) begin
      fill_gap[s] = 0;
      if (fill_active[s]) begin
        fill_beat[s] = int'(script[fill_word[s]][63:48]);
        fill_accepted[s] = 0;
        word_beats[fill_word[s]] = 0;
        present_beat(s);
        fill_offer[s] = 1'b1;
      end
    end
  endtask

  task automatic check_main_reset();
    if (!rst_n && rst_low_edges >= RESET_ENTRY_CYCLES) begin
      if (job_ready || ref_fill_ready || src_fill_ready || res_valid)
        fail($sformatf("main domain in reset, yet job_ready %0b ref_fill_ready %0b src_fill_ready %0b res_valid %0b",
                       job_ready, ref_fill_ready, src_fill_ready, res_valid));
      if (!main_in_reset) enter_main_reset();
    end else if (rst_n && main_in_reset) begin
      if (job_ready || ref_fill_ready || src_fill_ready) begin
        if (!(job_ready && ref_fill_ready && src_fill_ready))
          fail($sformatf("ports leave reset in different cycles: job_ready %0b ref_fill_ready %0b src_fill_ready %0b",
                         job_ready, ref_fill_ready, src_fill_ready));
        if (res_valid)
          fail("res_valid high in the first cycle after reset");
        if (expect_held && !(job_valid && ref_fill_valid && src_fill_valid))
          fail($sformatf("a stream was not held through the reset: job_valid %0b ref_fill_valid %0b src_fill_valid %0b",
                         job_valid, ref_fill_valid, src_fill_valid));
        expect_held = 1'b0;
        main_in_reset = 1'b0;
      end else begin
        if (res_valid)
          fail("res_valid high while the main domain leaves reset");
        if (rst_high_edges > RESET_EXIT_CYCLES)
          fail($sformatf("no port ready %0d cycles after rst_n rose", rst_high_edges));
      end
    end
  endtask

  // job stream
  task automatic drive_jobs();
    if (!job_active && job_gap > 0) job_gap = job_gap - 1;
    if (!job_active && job_gap == 0 && job_head != job_tail) begin
      job_word = job_fifo[job_head % FIFO_DEPTH];
      job_head = job_head + 1;
      job_active = 1'b1;
    end
    if (job_active) begin
      job_valid = 1'b1;
      job_data = script[job_word][127:0];
    end else begin
      job_valid = 1'b0;
      job_data = random_word();
    end
    if (job_valid && job_ready) begin
      expect_fifo[expect_tail % FIFO_DEPTH] = job_word;
      expect_item[expect_tail % FIFO_DEPTH] = jobs_accepted;
      expect_accept[expect_tail % FIFO_DEPTH] = cycle;
      expect_tail = expect_tail + 1;
      jobs_accepted = jobs_accepted + 1;
      if (stall_cycles > 0) stall_accepted = stall_accepted + 1;
      job_active = 1'b0;
      if (chance(job_gap_chance)) job_gap = gap_draw();
    end
  endtask


  // fill streams
  task automatic present_beat(input int s);
    logic [255:0] word;
    int image;
    int beats;
    word = script[fill_word[s]];
    image = int'(word[23:8]);
    beats = int'(word[39:24]);
    if (s == 0)
      fill_data[s] = windows[image * WINDOW_BEATS + (fill_beat[s] % WINDOW_BEATS)];
    else
      fill_data[s] = sources[image * SOURCE_BEATS + (fill_beat[s] % SOURCE_BEATS)];
    if (fill_beat[s] >= (s == 0 ? WINDOW_BEATS : SOURCE_BEATS))
      fill_data[s] = fill_data[s] ^ random_word();
    fill_last[s] = (fill_beat[s] == beats - 1) && !word[41];
    if (fill_beat[s] == int'(word[63:48]) || !word[40])
      fill_select[s] = word[0];
    else
      fill_select[s] = 1'($urandom);
  endtask

  task automatic drive_fill(input int s);
    bit ready;
    if (fill_gap[s] > 0 && !fill_offer[s]) fill_gap[s] = fill_gap[s] - 1;
    if (!fill_active[s] && fill_gap[s] == 0 && fill_head[s] != fill_tail[s]) begin
      fill_word[s] = fill_fifo[s][fill_head[s] % FIFO_DEPTH];
      fill_head[s] = fill_head[s] + 1;
      fill_active[s] = 1'b1;
      fill_beat[s] = int'(script[fill_word[s]][63:48]);
      fill_accepted[s] = 0;
      present_beat(s);
      fill_offer[s] = 1'b1;
    end
    if (fill_active[s] && !fill_offer[s] && fill_gap[s] == 0) begin
      present_beat(s);
      fill_offer[s] = 1'b1;
    end
    ready = (s == 0) ? ref_fill_ready : src_fill_ready;
    if (s == 0) begin
      ref_fill_valid = fill_offer[s];
      ref_fill_window = fill_offer[s] ? fill_select[s] : 1'($urandom);
      ref_fill_last = fill_offer[s] ? fill_last[s] : 1'($urandom);
      ref_fill_data = fill_offer[s] ? fill_data[s] : random_word();
    end else begin
      src_fill_valid = fill_offer[s];
      src_fill_buffer = fill_offer[s] ? fill_select[s] : 1'($urandom);
      src_fill_last = fill_offer[s] ? fill_last[s] : 1'($urandom);
      src_fill_data = fill_offer[s] ? fill_data[s] : random_word();
    end
    if (fill_offer[s] && ready) begin
      fill_accepted[s] = fill_accepted[s] + 1;
      word_beats[fill_word[s]] = word_beats[fill_word[s]] + 1;
      fill_offer[s] = 1'b0;
      if (fill_beat[s] == int'(script[fill_word[s]][39:24]) - 1) begin
        fill_active[s] = 1'b0;
        fills_done[s] = fills_done[s] + 1;
        word_done[fill_word[s]] = 1'b1;
      end else begin
        fill_beat[s] = fill_beat[s] + 1;
      end
      if (chance(fill_gap_chance[s])) fill_gap[s] = gap_draw();
      if (fill_active[s] && fill_gap[s] == 0) begin
        present_beat(s);
        fill_offer[s] = 1'b1;
      end
    end
  endtask

  // result port
  task automatic take_results();
    logic [255:0] word;
    logic [63:0] expected;
    logic [63:0] alternative;
    int item;
    // the power-up state is random until the first reset has reached the domain
    if (!main_reset_seen) begin
      res_ready = 1'b0;
      return;
    end
    if (result_hold && rst_n && !main_reset_active) begin
      if (!res_valid)
        fail("res_valid fell before the result was taken");
      else if (res_data != result_held)
        fail($sformatf("res_data changed from %016h to %016h before it was taken", result_held, res_data));
    end
    if (stall_cycles == 1 && stall_check) begin
      $display("stall ends: %0d descriptors accepted during it, job_ready %0b", stall_accepted, job_ready);
      if (job_ready)
        fail("job_ready still high at the end of a long result stall");
      if (!job_valid)
        fail("no descriptor waiting at the end of a result stall");
      if (!res_valid)
        fail("no result offered at the end of a result stall");
      if (stall_accepted < stall_min || stall_accepted > stall_max)
        fail($sformatf("%0d descriptors accepted during a result stall, expected %0d to %0d",
                       stall_accepted, stall_min, stall_max));
    end
    if (main_in_reset || !rst_n)
      res_ready = 1'b1;
    else if (stall_cycles > 0)
      res_ready = 1'b0;
    else
      res_ready = !chance(res_low_chance);
    if (stall_cycles > 0) stall_cycles = stall_cycles - 1;
    if (res_valid && res_ready) begin
      if (expect_head == expect_tail)
        fail($sformatf("result %016h offered with no job outstanding", res_data));
      word = script[expect_fifo[expect_head % FIFO_DEPTH]];
      item = expect_item[expect_head % FIFO_DEPTH];
      last_latency = cycle - expect_accept[expect_head % FIFO_DEPTH];
      expect_head = expect_head + 1;
      expected = word[191:128];
      alternative = {expected[63:56], word[247:192]};
      // a result that may come from either of two rate tables
      if (word[247:192] != 0) begin
        if (res_data == expected) begin
          race_old = race_old + 1;
          $display("clk %0d: result %0d from the old table, %0d cycles after its descriptor",
                   cycle, results_total, last_latency);
        end else if (res_data == alternative) begin
          race_new = race_new + 1;
          $display("clk %0d: result %0d from the new table, %0d cycles after its descriptor",
                   cycle, results_total, last_latency);
        end else begin
          fail($sformatf("result %0d (job %0d, descriptor %032h): expected %016h or %016h, received %016h",
                         results_total, item, word[127:0], expected, alternative, res_data));
        end
      end else if (res_data != expected) begin
        fail($sformatf("result %0d (job %0d, descriptor %032h): expected %016h, received %016h",
                       results_total, item, word[127:0], expected, res_data));
      end
      if (trace) $display("clk %0d: result %0d %016h", cycle, results_total, res_data);
      if (results_total < RESULT_LOG) begin
        result_cycle[results_total] = cycle;
        result_ns[results_total] = $realtime;
      end
      results_total = results_total + 1;
      results_since_reset = results_since_reset + 1;
    end
    result_hold = res_valid && !res_ready;
    result_held = res_data;
  endtask

  always @(negedge clk) begin
    if (started && !finished) begin
      cycle = cycle + 1;
      if (watchdog_cycles > 0 && cycle > watchdog_cycles)
        fail($sformatf("watchdog: no end after %0d clk cycles (%s)", watchdog_cycles, summary()));
      check_main_reset();
      drive_jobs();
      drive_fill(0);
      drive_fill(1);
      take_results();
    end
  end

  // ring driver
  task automatic add_entry(input bit valid, input logic [7:0] data, input int slot, input int index);
    if (schedule_length >= SCHEDULE_DEPTH) fail("ring schedule overflow");
    schedule_valid[schedule_length] = valid;
    schedule_data[schedule_length] = data;
    schedule_slot[schedule_length] = slot;
    schedule_byte[schedule_length] = index;
    schedule_fire[schedule_length] = 1'b0;
    schedule_length = schedule_length + 1;
  endtask

  task automatic add_frame(input int index, output int start);
    logic [255:0] word;
    int k;
    word = script[index];
    k = slot_count;
    slot_count = slot_count + 1;
    slot_word[k] = index;
    slot_attempts[k] = 1;
    slot_resend[k] = 1'b0;
    slot_return[k] = '0;
    start = schedule_length;
    for (int b = 0; b < int'(word[127:120]); b++)
      add_entry(1'b1, word[8 * b +: 8], k, b);
    ring_frames = ring_frames + 1;
  endtask

  task automatic build_transaction();
    logic [255:0] word;
    int index;
    int start;
    int at;
    schedule_length = 0;
    schedule_position = 0;
    slot_count = 0;
    ring_outstanding = 0;
    index = ring_fifo[ring_head % FIFO_DEPTH];
    ring_head = ring_head + 1;
    word = script[index];
    start = 0;
    if (word[255:248] == OP_RING) begin
      for (int g = 0; g < int'(word[119:112]); g++)
        add_entry(1'b0, 8'h00, -1, 0);
      add_frame(index, start);
      while (ring_head != ring_tail && slot_count < RING_SLOTS
             && script[ring_fifo[ring_head % FIFO_DEPTH]][255:248] == OP_RING
             && script[ring_fifo[ring_head % FIFO_DEPTH]][128 + RING_CHAIN]) begin
        add_frame(ring_fifo[ring_head % FIFO_DEPTH], start);
        ring_head = ring_head + 1;
      end
      if (ring_head != ring_tail && script[ring_fifo[ring_head % FIFO_DEPTH]][255:248] == OP_RING_RESET) begin
        word = script[ring_fifo[ring_head % FIFO_DEPTH]];
        ring_head = ring_head + 1;
      end
    end
    if (word[255:248] == OP_RING_RESET) begin
      at = start + int'(word[39:32]);
      while (schedule_length <= at) add_entry(1'b0, 8'h00, -1, 0);
      schedule_fire[at] = 1'b1;
      fire_main_length = int'(word[15:0]);
      fire_ring_length = int'(word[31:16]);
      fire_hold = int'(word[47:40]);
    end
    ring_busy = 1'b1;
  endtask

  task automatic resolve_transaction();
    logic [255:0] word;
    int k;
    k = -1;
    for (int i = 0; i < slot_count; i++)
      if (k < 0 && slot_resend[i]) k = i;
    if (k < 0) begin
      ring_busy = 1'b0;
      slot_count = 0;
    end else begin
      word = script[slot_word[k]];
      slot_resend[k] = 1'b0;
      slot_attempts[k] = slot_attempts[k] + 1;
      if (slot_attempts[k] > int'(word[143:136]))
        fail($sformatf("ring frame %08h still busy after %0d attempts", word[31:0], slot_attempts[k] - 1));
      schedule_length = 0;
      schedule_position = 0;
      for (int g = 0; g < 1 + int'($urandom % ring_resend_gap); g++)
        add_entry(1'b0, 8'h00, -1, 0);
      for (int b = 0; b < int'(word[127:120]); b++)
        add_entry(1'b1, word[8 * b +: 8], k, b);
      slot_return[k] = '0;
    end
  endtask

  task automatic check_frame(input int k);
    logic [255:0] word;
    logic [7:0] flags;
    logic [31:0] expected;
    logic [31:0] mask;
    logic [31:0] got;
    logic [31:0] busy_mask;
    bit matched;
    word = script[slot_word[k]];
    flags = word[135:128];
    expected = word[63:32];
    mask = word[95:64];
    got = slot_return[k];
    if (trace) $display("ring %0d: frame %08h came back as %08h", ring_cycle, word[31:0], got);
    if (flags[RING_RESEND] || flags[RING_COLLECT]) begin
      if (got[1:0] == 2'd2) begin
        ring_busy_frames = ring_busy_frames + 1;
        busy_mask = mask & 32'hffff_fffc;
        if (flags[RING_COLLECT]) busy_mask = busy_mask & 32'h0000_ffff;
        if (((got ^ expected) & busy_mask) != 0)
          fail($sformatf("ring frame %08h came back busy as %08h, expected %08h outside the status",
                         word[31:0], got, expected));
        slot_resend[k] = 1'b1;
        return;
      end
      if (got[1:0] != 2'd1)
        fail($sformatf("ring frame %08h came back with status %0d", word[31:0], got[1:0]));
    end
    if (flags[RING_COUNT]) expected[31:16] = results_since_reset[15:0];
    matched = ((got ^ expected) & mask) == 0;
    if (!matched && flags[RING_ALTERNATE])
      matched = ((got ^ {word[111:96], expected[15:0]}) & mask) == 0;
    if (!matched)
      fail($sformatf("ring frame %08h came back as %08h, expected %08h%s", word[31:0], got, expected,
                     flags[RING_ALTERNATE] ? $sformatf(" or data %04h", word[111:96]) : ""));
  endtask

  task automatic check_ring_return();
    int k;
    int b;
    if (ring_ignore) begin
      if (history_marker[RING_LATENCY - 1]) begin
        ring_ignore = 1'b0;
        if (ring_out_valid)
          fail("ring_out_valid high after a cycle with ring_in_valid low");
      end
      return;
    end
    if (history_valid[RING_LATENCY - 1] && history_slot[RING_LATENCY - 1] >= 0) begin
      k = history_slot[RING_LATENCY - 1];
      b = history_byte[RING_LATENCY - 1];
      ring_outstanding = ring_outstanding - 1;
      if (script[slot_word[k]][128 + RING_UNCHECKED]) return;
      if (!ring_out_valid)
        fail($sformatf("byte %0d of ring frame %08h was not passed on", b, script[slot_word[k]][31:0]));
      slot_return[k][8 * b +: 8] = ring_out_data;
      if (b == int'(script[slot_word[k]][127:120]) - 1) check_frame(k);
    end else if (!history_valid[RING_LATENCY - 1]) begin
      if (ring_out_valid)
        fail("ring_out_valid high one cycle after ring_in_valid was low");
    end
  endtask

  task automatic start_fire();
    if (fire_main_length > 0) main_reset_active = 1'b1;
    if (fire_ring_length > 0) ring_reset_active = 1'b1;
    fire_pending = 1'b1;
  endtask

  task automatic drive_ring();
    bit valid;
    logic [7:0] data;
    int slot;
    int index;
    bit marker;
    int p;
    valid = 1'b0;
    data = 8'($urandom);
    slot = -1;
    index = 0;
    marker = 1'b0;
    if (ring_held_mode) begin
      if (!ring_rst_n) begin
        valid = ring_held;
        ring_hold = ring_hold_cycles;
      end else if (ring_hold > 0) begin
        ring_hold = ring_hold - 1;
        valid = ring_held;
      end else begin
        marker = 1'b1;
        ring_held_mode = 1'b0;
        schedule_position = schedule_length;
      end
      // finish the frame in passage, then send frames for no node, since the node may
      // still be out of reset for a few edges
      if (valid) begin
        p = schedule_position;
        if (ring_finishing && p < schedule_length && schedule_valid[p] && schedule_byte[p] > 0) begin
          data = schedule_data[p];
          schedule_position = schedule_position + 1;
        end else begin
          ring_finishing = 1'b0;
          data = (ring_run % 4 == 0) ? 8'hfc : 8'($urandom);
        end
      end
    end else if (schedule_position < schedule_length) begin
      p = schedule_position;
      schedule_position = schedule_position + 1;
      valid = schedule_valid[p];
      if (valid) data = schedule_data[p];
      slot = schedule_slot[p];
      index = schedule_byte[p];
      if (valid && slot >= 0) ring_outstanding = ring_outstanding + 1;
      if (schedule_fire[p]) start_fire();
    end else if (ring_busy) begin
      if (ring_outstanding == 0) resolve_transaction();
    end else if (ring_head != ring_tail) begin
      build_transaction();
    end
    ring_in_valid = valid;
    ring_in_data = data;
    ring_run = valid ? ring_run + 1 : 0;
    for (int i = RING_LATENCY - 1; i > 0; i--) begin
      history_valid[i] = history_valid[i - 1];
      history_slot[i] = history_slot[i - 1];
      history_byte[i] = history_byte[i - 1];
      history_marker[i] = history_marker[i - 1];
    end
    history_valid[0] = valid;
    history_slot[0] = slot;
    history_byte[0] = index;
    history_marker[0] = marker;
  endtask

  always @(negedge ring_clk) begin
    if (started && !finished) begin
      ring_cycle = ring_cycle + 1;
      if (!ring_rst_n) begin
        if (!ring_held_mode) begin
          ring_held_mode = 1'b1;
          ring_finishing = 1'b1;
          ring_ignore = 1'b1;
          ring_busy = 1'b0;
          slot_count = 0;
          ring_outstanding = 0;
          ring_resets = ring_resets + 1;
        end
        if (ring_low_edges >= RING_RESET_ENTRY_CYCLES && ring_out_valid)
          fail("ring_out_valid high while the ring domain is in reset");
      end
      check_ring_return();
      drive_ring();
    end
  end

  // resets
  task automatic settle_phase();
    real since_clk;
    real since_ring;
    for (int k = 0; k < 16; k++) begin
      since_clk = $realtime - last_clk_edge;
      since_ring = $realtime - last_ring_edge;
      if (since_clk > 0.03 && since_clk < period - 0.03 && since_ring > 0.1 && since_ring < RING_PERIOD - 0.1)
        break;
      #0.037;
    end
  endtask

  task automatic main_pulse(input int length);
    main_reset_active = 1'b1;
    rst_n = 1'b0;
    #(length * period);
    rst_n = 1'b1;
    @(negedge clk);
    while (main_in_reset) @(negedge clk);
    main_reset_active = 1'b0;
  endtask

  task automatic ring_pulse(input int length);
    ring_reset_active = 1'b1;
    ring_rst_n = 1'b0;
    #(length * RING_PERIOD);
    ring_rst_n = 1'b1;
    @(negedge ring_clk);
    while (ring_held_mode || ring_ignore) @(negedge ring_clk);
    ring_reset_active = 1'b0;
  endtask

  task automatic pulse_resets(input int main_length, input int ring_length, input int hold);
    settle_phase();
    ring_held = 1'b1;
    ring_hold_cycles = hold;
    fork
      begin
        if (main_length > 0) main_pulse(main_length);
      end
      begin
        if (ring_length > 0) ring_pulse(ring_length);
      end
    join
  endtask

  initial begin
    fire_pending = 1'b0;
    forever begin
      wait (fire_pending);
      fire_pending = 1'b0;
      #(RING_PERIOD * (0.1 + 0.8 * real'($urandom % 1000) / 1000.0));
      pulse_resets(fire_main_length, fire_ring_length, fire_hold);
    end
  end

  // waits
  function automatic bit ring_idle();
    return ring_head == ring_tail && !ring_busy && !ring_held_mode && !ring_ignore && !fire_pending
           && !ring_reset_active && ring_rst_n;
  endfunction

  function automatic bit quiet();
    return job_head == job_tail && !job_active && expect_head == expect_tail
           && fill_head[0] == fill_tail[0] && !fill_active[0]
           && fill_head[1] == fill_tail[1] && !fill_active[1]
           && stall_cycles == 0 && ring_idle() && !main_reset_active && rst_n;
  endfunction

  function automatic string summary();
    string jobs;
    string fills;
    jobs = $sformatf("jobs queued %0d accepted %0d, results %0d of %0d outstanding",
                     job_tail - job_head, jobs_accepted, results_total, expect_tail - expect_head);
    fills = $sformatf("reference fill %0d/%0d beats %0d, source fill %0d/%0d beats %0d",
                      fill_head[0], fill_tail[0], fill_accepted[0], fill_head[1], fill_tail[1], fill_accepted[1]);
    return $sformatf("%s, %s, ring %0d/%0d busy %0b", jobs, fills, ring_head, ring_tail, ring_busy);
  endfunction

  task automatic wait_quiet(input longint timeout, input string what);
    longint start;
    start = cycle;
    while (!quiet()) begin
      if (cycle - start > timeout)
        fail($sformatf("timeout after %0d cycles waiting for %s: %s", timeout, what, summary()));
      @(negedge clk);
    end
  endtask

  task automatic check_perf(input logic [255:0] word);
    int first;
    int last;
    longint total;
    longint mean;
    longint count;
    first = int'(word[15:0]);
    last = int'(word[31:16]);
    if (last >= results_total || last >= RESULT_LOG || first >= last)
      fail($sformatf("cycle measurement over results %0d to %0d, only %0d arrived", first, last, results_total));
    total = result_cycle[last] - result_cycle[first];
    count = longint'(last - first);
    mean = (total + count / 2) / count;
    $display("results %0d to %0d: %0d cycles, %0d cycles per block, schedule bounds %0d to %0d",
             first, last, total, mean, word[63:32], word[95:64]);
    if (word[96]) begin
      $display("FIGURE block16_cycles %0d", mean);
      if (mean > longint'(BLOCK16_LIMIT))
        fail($sformatf("%0d cycles per 16x16 block, above %0d", mean, BLOCK16_LIMIT));
    end
    if (word[97]) begin
      $display("FIGURE load_start_ns %0d", longint'(result_ns[first]));
      $display("FIGURE load_end_ns %0d", longint'(result_ns[last]));
    end
    if (total < longint'(word[63:32]) || total > longint'(word[95:64]))
      fail($sformatf("results %0d to %0d took %0d cycles, outside the schedule bounds %0d to %0d",
                     first, last, total, word[63:32], word[95:64]));
  endtask

  task automatic refill_after_reset(input int templates);
    bit covered;
    int s;
    int b;
    for (int t = 0; t < 4; t++) begin
      s = t / 2;
      b = t % 2;
      covered = fill_active[s] && script[fill_word[s]][0] == b[0];
      for (int q = fill_head[s]; q < fill_tail[s]; q++)
        if (script[fill_fifo[s][q % FIFO_DEPTH]][0] == b[0]) covered = 1'b1;
      if (!covered) begin
        fill_fifo[s][fill_tail[s] % FIFO_DEPTH] = templates + t;
        fill_tail[s] = fill_tail[s] + 1;
      end
    end
  endtask

  // case interpreter
  initial begin
    logic [255:0] word;
    int pc;
    longint start;
    string path;

    finished = 1'b0;
    cycle = 0;
    ring_cycle = 0;
    phase = 0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    job_valid = 1'b0;
    job_data = '0;
    ref_fill_valid = 1'b0;
    ref_fill_window = 1'b0;
    ref_fill_last = 1'b0;
    ref_fill_data = '0;
    src_fill_valid = 1'b0;
    src_fill_buffer = 1'b0;
    src_fill_last = 1'b0;
    src_fill_data = '0;
    res_ready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    rst_low_edges = 0;
    rst_high_edges = 0;
    ring_low_edges = 0;
    main_in_reset = 1'b0;
    main_reset_seen = 1'b0;
    main_reset_active = 1'b1;
    ring_reset_active = 1'b1;
    main_resets = 0;
    ring_resets = 0;
    watchdog_cycles = 2000000;
    job_head = 0;
    job_tail = 0;
    job_active = 1'b0;
    job_word = 0;
    job_gap = 0;
    jobs_accepted = 0;
    expect_head = 0;
    expect_tail = 0;
    results_total = 0;
    results_since_reset = 0;
    results_dropped = 0;
    result_hold = 1'b0;
    result_held = '0;
    last_latency = 0;
    race_old = 0;
    race_new = 0;
    for (int s = 0; s < 2; s++) begin
      fill_head[s] = 0;
      fill_tail[s] = 0;
      fill_active[s] = 1'b0;
      fill_offer[s] = 1'b0;
      fill_word[s] = 0;
      fill_beat[s] = 0;
      fill_gap[s] = 0;
      fill_accepted[s] = 0;
      fills_done[s] = 0;
      fill_data[s] = '0;
      fill_select[s] = 1'b0;
      fill_last[s] = 1'b0;
      fill_gap_chance[s] = 0;
    end
    job_gap_chance = 0;
    res_low_chance = 0;
    gap_length = 4;
    ring_resend_gap = 8;
    stall_cycles = 0;
    stall_check = 1'b0;
    stall_min = 0;
    stall_max = 0;
    stall_accepted = 0;
    ring_head = 0;
    ring_tail = 0;
    ring_busy = 1'b0;
    slot_count = 0;
    schedule_length = 0;
    schedule_position = 0;
    fire_main_length = 0;
    fire_ring_length = 0;
    fire_hold = 0;
    ring_outstanding = 0;
    for (int i = 0; i < RING_LATENCY; i++) begin
      history_valid[i] = 1'b0;
      history_slot[i] = -1;
      history_byte[i] = 0;
      history_marker[i] = 1'b0;
    end
    ring_ignore = 1'b1;
    ring_held_mode = 1'b0;
    ring_finishing = 1'b0;
    ring_run = 0;
    ring_held = 1'b0;
    ring_hold = 0;
    ring_hold_cycles = 6;
    ring_frames = 0;
    ring_busy_frames = 0;
    expect_held = 1'b0;
    for (int i = 0; i < SCRIPT_WORDS; i++) begin
      script[i] = '0;
      word_beats[i] = 0;
      word_done[i] = 1'b0;
    end

    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period);
    if (test_name == "") begin
      fail("no +test given");
    end
    path = {"tests/cases/", test_name, ".hex"};
    $readmemh(path, script);
    $readmemh("tests/cases/windows.hex", windows);
    $readmemh("tests/cases/sources.hex", sources);
    if (script[0][255:248] != OP_WATCHDOG)
      fail($sformatf("%s does not start with a watchdog word", path));
    started = 1'b1;

    // power-up, both resets together for longer than either minimum
    #(6.0 * RING_PERIOD + 1.3);
    settle_phase();
    ring_rst_n = 1'b1;
    #(2.0 * period + 0.2);
    settle_phase();
    rst_n = 1'b1;
    @(negedge clk);
    while (main_in_reset || rst_low_edges > 0) @(negedge clk);
    main_reset_active = 1'b0;
    while (ring_held_mode || ring_ignore) @(negedge ring_clk);
    ring_reset_active = 1'b0;

    pc = 0;
    while (!finished) begin
      if (pc >= SCRIPT_WORDS) fail("case runs past the end of its memory");
      word = script[pc];
      pc = pc + 1;
      case (word[255:248])
        OP_WATCHDOG: watchdog_cycles = longint'(word[31:0]);
        OP_PHASE: begin
          phase = int'(word[15:0]);
          $display("phase %0d at clk cycle %0d", phase, cycle);
        end
        OP_JOB: begin
          job_fifo[job_tail % FIFO_DEPTH] = pc - 1;
          job_tail = job_tail + 1;
        end
        OP_REF_FILL, OP_SRC_FILL: begin
          int s;
          s = (word[255:248] == OP_REF_FILL) ? 0 : 1;
          fill_fifo[s][fill_tail[s] % FIFO_DEPTH] = pc - 1;
          fill_tail[s] = fill_tail[s] + 1;
        end
        OP_RING, OP_RING_RESET: begin
          ring_fifo[ring_tail % FIFO_DEPTH] = pc - 1;
          ring_tail = ring_tail + 1;
        end
        OP_WAIT: repeat (int'(word[31:0])) @(negedge clk);
        OP_QUIET: wait_quiet(longint'(word[31:0]), "all traffic to finish");
        OP_WAIT_JOBS: begin
          start = cycle;
          while (jobs_accepted < int'(word[31:0])) begin
            if (cycle - start > longint'(word[95:64]))
              fail($sformatf("timeout waiting for %0d descriptors to be accepted: %s", word[31:0], summary()));
            @(negedge clk);
          end
        end
        OP_WAIT_FILLS: begin
          start = cycle;
          while (fill_head[0] != fill_tail[0] || fill_active[0] || fill_head[1] != fill_tail[1] || fill_active[1]) begin
            if (cycle - start > longint'(word[95:64]))
              fail($sformatf("timeout waiting for the fills: %s", summary()));
            @(negedge clk);
          end
        end
        OP_WAIT_RESULTS: begin
          start = cycle;
          while (results_total < int'(word[31:0])) begin
            if (cycle - start > longint'(word[95:64]))
              fail($sformatf("timeout waiting for result %0d: %s", word[31:0], summary()));
            @(negedge clk);
          end
        end
        OP_WAIT_BEAT: begin
          start = cycle;
          while (!word_done[word[29:16]] && word_beats[word[29:16]] < int'(word[47:32])) begin
            if (cycle - start > longint'(word[95:64]))
              fail($sformatf("timeout waiting for beat %0d of the fill at word %0d: %s", word[47:32],
                             word[31:16], summary()));
            @(negedge clk);
          end
        end
        OP_CHECK_BEATS: begin
          if (word_done[word[29:16]] || word_beats[word[29:16]] > int'(word[47:32]))
            fail($sformatf("the fill at word %0d took %0d beats while its buffer was not empty",
                           word[31:16], word_beats[word[29:16]]));
        end
        OP_GAPS: begin
          job_gap_chance = int'(word[7:0]);
          fill_gap_chance[0] = int'(word[15:8]);
          fill_gap_chance[1] = int'(word[23:16]);
          res_low_chance = int'(word[31:24]);
          gap_length = (word[39:32] == 0) ? 1 : int'(word[39:32]);
          ring_resend_gap = (word[47:40] == 0) ? 1 : int'(word[47:40]);
        end
        OP_STALL: begin
          stall_accepted = 0;
          stall_check = word[32];
          stall_min = int'(word[47:40]);
          stall_max = int'(word[55:48]);
          stall_cycles = int'(word[31:0]);
        end
        OP_WAIT_STALL: while (stall_cycles > 0) @(negedge clk);
        OP_RESET: begin
          @(negedge clk);
          expect_held = word[42];
          #(period * (0.05 + 0.9 * real'($urandom % 1000) / 1000.0));
          pulse_resets(int'(word[15:0]), int'(word[31:16]), int'(word[39:32]));
          if (word[41]) begin
            refill_after_reset(pc);
            pc = pc + 4;
          end
        end
        OP_RING_WAIT: begin
          start = ring_cycle;
          while (!ring_idle() || main_reset_active) begin
            if (ring_cycle - start > longint'(word[63:32]))
              fail($sformatf("timeout waiting for the ring: %s", summary()));
            @(negedge ring_clk);
          end
          repeat (int'(word[7:0])) @(negedge ring_clk);
        end
        OP_PERF: check_perf(word);
        OP_RACE: begin
          longint delay;
          start = cycle;
          while (jobs_accepted < int'(word[31:0])) begin
            if (cycle - start > longint'(word[95:64]))
              fail($sformatf("timeout waiting for %0d descriptors to be accepted: %s", word[31:0], summary()));
            @(negedge clk);
          end
          if (last_latency == 0)
            fail("race with no earlier result to time it by");
          delay = last_latency + longint'(signed'(word[47:32]));
          if (delay < 0)
            fail($sformatf("race offset %0d is longer than the last result's latency of %0d cycles",
                           signed'(word[47:32]), last_latency));
          repeat (delay) @(negedge clk);
        end
        OP_RACE_CHECK: begin
          $display("races: %0d results from the old table, %0d from the new", race_old, race_new);
          if (race_old < int'(word[15:0]) || race_new < int'(word[31:16]))
            fail($sformatf("races need at least %0d old and %0d new results", word[15:0], word[31:16]));
        end
        OP_IDLE: begin
          if (!quiet()) fail($sformatf("idle window with traffic pending: %s", summary()));
          $display("FIGURE idle_start_ns %0d", longint'($realtime));
          repeat (int'(word[31:0])) @(negedge clk);
          $display("FIGURE idle_end_ns %0d", longint'($realtime));
        end
        OP_END: begin
          wait_quiet(longint'(word[31:0]), "the end of the case");
          $display("jobs accepted %0d, results checked %0d, cleared by reset %0d, ring frames %0d (%0d busy), resets %0d main %0d ring",
                   jobs_accepted, results_total, results_dropped, ring_frames, ring_busy_frames, main_resets, ring_resets);
          if (jobs_accepted != int'(word[63:32]))
            fail($sformatf("%0d descriptors accepted, the case has %0d", jobs_accepted, word[63:32]));
          if (results_total + results_dropped != jobs_accepted)
            fail($sformatf("%0d results and %0d cleared for %0d jobs", results_total, results_dropped, jobs_accepted));
          if (results_dropped > int'(word[95:64]))
            fail($sformatf("%0d results cleared by resets, at most %0d expected", results_dropped, word[95:64]));
          $display("clk cycles %0d, ring cycles %0d, %0d ns", cycle, ring_cycle, longint'($realtime));
          $display("BENCH PASS");
          finished = 1'b1;
          $finish;
        end
        default: fail($sformatf("unknown case word %064h at %0d", word, pc - 1));
      endcase
    end
  end

endmodule
