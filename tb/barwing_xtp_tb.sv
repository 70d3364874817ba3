`timescale 1ns/1ps

module barwing_xtp_tb;

  localparam int SCRIPT_DEPTH = 65536;
  localparam int LANE_DEPTH = 65536;
  localparam int SEGMENT_DEPTH = 256;
  localparam int ESTIMATE_DEPTH = 8192;
  localparam int RESPONSE_DEPTH = 8192;
  localparam int STATUS_DEPTH = 1024;

  localparam logic [7:0] OP_WORD = 8'h01;
  localparam logic [7:0] OP_PAUSE = 8'h02;
  localparam logic [7:0] OP_LATENCY = 8'h03;
  localparam logic [7:0] OP_STALL = 8'h04;
  localparam logic [7:0] OP_SERVO = 8'h05;
  localparam logic [7:0] OP_AFE_SEGMENT = 8'h06;
  localparam logic [7:0] OP_AFE_EARLY = 8'h07;
  localparam logic [7:0] OP_AFE_HALT = 8'h08;
  localparam logic [7:0] OP_RESET = 8'h09;
  localparam logic [7:0] OP_JUMP = 8'h0A;
  localparam logic [7:0] OP_SYNC = 8'h0B;
  localparam logic [7:0] OP_MEASURE = 8'h0C;
  localparam logic [7:0] OP_EXPECT_AFE = 8'h0D;
  localparam logic [7:0] OP_WAIT_AFE = 8'h0E;
  localparam logic [7:0] OP_END = 8'h0F;
  localparam logic [7:0] OP_EXPECT_FLOW = 8'h10;
  localparam logic [7:0] OP_EXPECT_TIMEOUT = 8'h11;
  localparam logic [7:0] OP_EXPECT_RISE = 8'h12;
  localparam logic [7:0] OP_SCAN_MODE = 8'h13;

  localparam int NO_GATE = 24'hFFFFFF;
  localparam int LATENCY_FREE = 0;
  localparam int LATENCY_TRACK = 1;
  localparam int LATENCY_BUILD = 2;

  localparam int FLAG_DROPPABLE = 1;
  localparam int FLAG_LOSSY = 2;

  localparam int KIND_EXACT = 0;
  localparam int KIND_EST_DROPS = 1;
  localparam int KIND_RSP_DROPS = 2;

  localparam int STOP_TIME_CYCLES = 32;
  localparam int SYNC_QUIET_CYCLES = 1000;
  localparam int WATCHDOG_CYCLES = 12000;
  localparam int DRAIN_CYCLES = 600;
  localparam int STEP_TIMEOUT_CYCLES = 4096;
  localparam int TIMEOUT_MARGIN = 40;
  localparam int ESTIMATE_LATENCY = 250;
  localparam int STEP_SETTLE_CYCLES = 16;

  // ports

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic [2:0] rd_clk = 3'b000;
  logic [2:0] rd_rst_n = 3'b000;
  logic [15:0] rd0_data = 16'h0;
  logic [15:0] rd1_data = 16'h0;
  logic [15:0] rd2_data = 16'h0;
  logic [15:0] det_data = 16'h0;
  logic det_valid = 1'b0;
  logic srv_ready = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [10:0] scan_in = 11'h0;
  wire afe_run;
  wire det_ready;
  wire [31:0] srv_data;
  wire srv_valid;
  wire [10:0] scan_out;

  barwing_xtp dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rd0_clk(rd_clk[0]),
    .rd1_clk(rd_clk[1]),
    .rd2_clk(rd_clk[2]),
    .rd0_data(rd0_data),
    .rd1_data(rd1_data),
    .rd2_data(rd2_data),
    .rd0_rst_n(rd_rst_n[0]),
    .rd1_rst_n(rd_rst_n[1]),
    .rd2_rst_n(rd_rst_n[2]),
    .afe_run(afe_run),
    .det_data(det_data),
    .det_valid(det_valid),
    .det_ready(det_ready),
    .srv_data(srv_data),
    .srv_valid(srv_valid),
    .srv_ready(srv_ready),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case data

  logic [63:0] script [SCRIPT_DEPTH];
  logic [31:0] lane0_words [LANE_DEPTH];
  logic [31:0] lane1_words [LANE_DEPTH];
  logic [31:0] lane2_words [LANE_DEPTH];
  logic [63:0] segments [SEGMENT_DEPTH];
  logic [63:0] estimates [ESTIMATE_DEPTH];
  logic [127:0] responses [RESPONSE_DEPTH];
  logic [63:0] statuses [STATUS_DEPTH];
  bit estimate_skipped [ESTIMATE_DEPTH];
  bit response_skipped [RESPONSE_DEPTH];
  bit status_skipped [STATUS_DEPTH];
  longint taken_cycle [SCRIPT_DEPTH];
  bit taken_settled [SCRIPT_DEPTH];
  longint sent_cycle [LANE_DEPTH];

  string test_name;
  string folder;
  int seed = '0;
  real period_ns = 0.0;
  int period_ps = '0;
  int script_count = '0;
  int segment_count = '0;
  int estimate_count = '0;
  int response_count = '0;
  int status_count = '0;

  // bench state

  longint cycle = '0;
  int failures = '0;
  bit finished = '0;
  bit released = '0;

  int script_ptr = '0;
  int pause_count = '0;
  bit script_done = '0;
  bit offer_held = '0;
  logic [15:0] offer_word = '0;
  int offer_index = '0;
  longint srv_low_cycle = '0;
  longint head_cycle = '0;
  bit head_queued = '0;
  bit servo_offered = '0;
  bit servo_popped = '0;
  int tracked_sent = '0;
  int tracked_starts = '0;
  longint turn_latency = '0;
  longint queued_floor = '0;
  longint queued_offer_shift = '0;
  int timed_estimates = '0;
  int queued_estimates = '0;
  longint core_reset_cycle = '0;
  int latency = '0;
  int latency_mode = '0;
  int stall_percent = '0;
  bit flow_expected = '0;
  bit waiting_sync = '0;
  int sync_estimates = '0;
  int sync_responses = '0;
  int sync_statuses = '0;
  int quiet_cycles = '0;
  bit waiting_afe = '0;
  bit wait_afe_level = '0;
  int wait_afe_limit = '0;
  int jump_estimates = '0;
  int jump_responses = '0;
  int jump_statuses = '0;

  int servo_percent = '0;
  int servo_hold = '0;
  logic srv_ready_next = '0;
  logic det_valid_next = '0;
  logic [15:0] det_data_next = '0;

  int estimate_ptr = '0;
  int response_ptr = '0;
  int status_ptr = '0;
  int estimates_seen = '0;
  int responses_seen = '0;
  int statuses_seen = '0;
  int progress_age = '0;

  bit previous_stalled = '0;
  logic [31:0] previous_data = '0;
  bit reset_event = '0;
  bit ports_closed = '0;
  int core_resets = '0;
  int release_age = '0;
  bit ready_since_release = '0;
  longint max_cycles = '0;
  int afe_low_cycles = '0;
  bit afe_previous = '0;
  bit start_pending = '0;
  int stop_deadline = '0;
  int start_deadline = '0;
  int rise_deadline = '0;
  bit timeout_expected = '0;
  longint halt_cycle = '0;
  int lane_reset_age [3] = '{default: 0};
  int core_reset_age = '0;
  logic header_pending = '0;
  logic [7:0] header_address = '0;

  bit measuring = '0;
  bit measure_requested = '0;
  bit measure_active = '0;
  bit measure_done = '0;
  longint measure_cycles = '0;
  longint measure_words = '0;
  longint run_words = '0;

  // afe state
  int afe_segment = '0;
  int afe_halt_words = '0;
  int afe_halt_mask = '0;
  int afe_next_halt_words = '0;
  int afe_next_halt_mask = '0;
  int lane_period_ps = '0;
  int lane_base = '0;
  int lane_length = '0;
  bit [2:0] lane_go = '0;
  bit [2:0] lane_busy = '0;
  bit lane_stop = '0;
  int lane_extra [3] = '{default: 0};
  int lane_phase [3] = '{default: 0};
  int lane_sent [3] = '{default: 0};
  bit [2:0] lane_halted = '0;
  bit epoch_active = '0;
  int afe_starts = '0;

  // utilities

  task automatic wait_ps(input int ps);
    if (ps > 0) #(ps * 1.0e-3);
  endtask

  function automatic int scaled_ps(input int ps_at_1ns);
    return int'((longint'(ps_at_1ns) * period_ps) / 1000);
  endfunction

  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("cycle %0d: BENCH FAIL %s", cycle, reason);
      $display("BENCH FAIL %s", reason);
      $finish;
    end
  endtask

  function automatic logic [31:0] lane_word(input int lane, input int index);
    logic [31:0] value;
    if (index < lane_length && lane_base + index + 1 < LANE_DEPTH) begin
      case (lane)
        0: value = lane0_words[lane_base + index + 1];
        1: value = lane1_words[lane_base + index + 1];
        default: value = lane2_words[lane_base + index + 1];
      endcase
    end else begin
      value = $urandom;
    end
    return value;
  endfunction

  function automatic int steps_sent();
    int low;
    if (!epoch_active) return 0;
    low = lane_sent[0];
    if (lane_sent[1] < low) low = lane_sent[1];
    if (lane_sent[2] < low) low = lane_sent[2];
    return low;
  endfunction

  // step in the aligner well before its decision word
  function automatic bit step_settled(input int gate);
    if (gate == NO_GATE || gate + 1 > tracked_sent) return 1'b0;
    return cycle - sent_cycle[gate + 1] >= STEP_SETTLE_CYCLES;
  endfunction

  task automatic set_lane_data(input int lane, input logic [15:0] value);
    case (lane)
      0: rd0_data = value;
      1: rd1_data = value;
      default: rd2_data = value;
    endcase
  endtask

  // core clock

  initial begin
    wait (period_ps > 0);
    forever begin
      core_clk = 1'b1;
      wait_ps(period_ps / 2);
      core_clk = 1'b0;
      wait_ps(period_ps - period_ps / 2);
    end
  end

  // afe lanes

  task automatic lane_process(input int lane);
    int index;
    int after_stop;
    int quarter [4];
    logic [31:0] value;
    forever begin
      wait (lane_go[lane]);
      lane_busy[lane] = 1'b1;
      quarter[0] = lane_period_ps / 4;
      quarter[1] = lane_period_ps / 2 - quarter[0];
      quarter[2] = (3 * lane_period_ps) / 4 - lane_period_ps / 2;
      quarter[3] = lane_period_ps - (3 * lane_period_ps) / 4;
      wait_ps(lane_phase[lane]);
      index = 0;
      after_stop = 0;
      forever begin
        if (lane_stop) begin
          if (after_stop >= lane_extra[lane]) break;
          after_stop++;
        end
        if (afe_halt_mask[lane] && index >= afe_halt_words) begin
          lane_halted[lane] = 1'b1;
          wait (lane_stop);
          break;
        end
        value = lane_word(lane, index);
        set_lane_data(lane, value[15:0]);
        wait_ps(quarter[0]);
        rd_clk[lane] = 1'b1;
        wait_ps(quarter[1]);
        set_lane_data(lane, value[31:16]);
        wait_ps(quarter[2]);
        rd_clk[lane] = 1'b0;
        lane_sent[lane] = index + 1;
        wait_ps(quarter[3]);
        index++;
      end
      set_lane_data(lane, 16'($urandom));
      lane_halted[lane] = 1'b0;
      lane_busy[lane] = 1'b0;
      wait (!lane_go[lane]);
    end
  endtask

  task automatic afe_controller();
    int delay;
    int extra_limit;
    bit aborted;
    forever begin
      wait (afe_run === 1'b1);
      lane_base = int'(segments[afe_segment + 1][47:24]);
      lane_length = int'(segments[afe_segment + 1][23:0]);
      lane_period_ps = int'(segments[afe_segment + 1][63:48]);
      afe_halt_words = afe_next_halt_words;
      afe_halt_mask = afe_next_halt_mask;
      afe_next_halt_mask = 0;
      delay = 8 + $urandom_range(8);
      aborted = 1'b0;
      repeat (delay) begin
        @(posedge core_clk);
        if (afe_run !== 1'b1) aborted = 1'b1;
      end
      if (!aborted) begin
        for (int lane = 0; lane < 3; lane++) begin
          lane_phase[lane] = $urandom_range(lane_period_ps - 1);
          lane_sent[lane] = 0;
        end
        epoch_active = 1'b1;
        afe_starts++;
        lane_stop = 1'b0;
        wait_ps(1 + $urandom_range(period_ps - 2));
        lane_go = 3'b111;
      end
      wait (afe_run !== 1'b1);
      extra_limit = ((STOP_TIME_CYCLES - 6) * period_ps) / lane_period_ps - 1;
      if (extra_limit < 0) extra_limit = 0;
      for (int lane = 0; lane < 3; lane++) lane_extra[lane] = $urandom_range(extra_limit);
      lane_stop = 1'b1;
      wait (lane_busy == 3'b000);
      lane_go = 3'b000;
    end
  endtask

  task automatic early_pulses(input int lane, input int pulses);
    if (lane_busy[lane] || afe_run === 1'b1) fail($sformatf("early clock on lane %0d while it runs", lane));
    repeat (pulses) begin
      rd_clk[lane] = 1'b1;
      wait_ps(lane_period_ps / 2);
      rd_clk[lane] = 1'b0;
      wait_ps(lane_period_ps - lane_period_ps / 2);
    end
  endtask

  // resets

  task automatic apply_jump();
    for (int i = estimate_ptr; i < jump_estimates; i++) begin
      if (!(estimates[i + 1][56 +: 8] & FLAG_LOSSY))
        fail($sformatf("estimate %0d (%08h) not delivered before a core reset", i, estimates[i + 1][31:0]));
      estimate_skipped[i] = 1'b1;
    end
    if (estimate_ptr < jump_estimates) estimate_ptr = jump_estimates;
    for (int i = response_ptr; i < jump_responses; i++) begin
      if (!(responses[i + 1][112 +: 8] & FLAG_LOSSY))
        fail($sformatf("read response %0d (%08h) not delivered before a core reset", i, responses[i + 1][31:0]));
      response_skipped[i] = 1'b1;
    end
    if (response_ptr < jump_responses) response_ptr = jump_responses;
    for (int i = status_ptr; i < jump_statuses; i++) begin
      if (!(statuses[i + 1][56 +: 8] & FLAG_LOSSY))
        fail($sformatf("status word %0d (%08h) not delivered before a core reset", i, statuses[i + 1][31:0]));
      status_skipped[i] = 1'b1;
    end
    if (status_ptr < jump_statuses) status_ptr = jump_statuses;
  endtask

  // In functional operation the port gates close within a gate delay of the fall. In test mode they are
  // open, so the handshakes clear at the next core_clk edge.
  task automatic close_ports(input bit test_mode);
    if (test_mode) @(posedge core_clk);
    wait_ps(10);
    if (core_rst_n === 1'b0) ports_closed = 1'b1;
  endtask

  always @(det_ready or srv_valid or ports_closed)
    if (ports_closed && (det_ready !== 1'b0 || srv_valid !== 1'b0))
      fail($sformatf("det_ready or srv_valid high during a core reset (scan_mode %b)", scan_mode));

  task automatic reset_process(input logic [63:0] entry);
    int cycles;
    int mask;
    int reference;
    int edge_lane;
    int delay;
    cycles = int'(entry[55:32]);
    mask = int'(entry[3:0]);
    reference = int'(entry[7:4]);
    edge_lane = int'(entry[9:8]);
    delay = scaled_ps(int'(entry[31:16]));
    if (reference == 1) begin
      if (!lane_busy[edge_lane]) fail($sformatf("lane reset referenced to the stopped lane %0d", edge_lane));
      case (edge_lane)
        0: @(posedge rd_clk[0]);
        1: @(posedge rd_clk[1]);
        default: @(posedge rd_clk[2]);
      endcase
      wait_ps(int'(entry[31:16]));
    end else begin
      wait_ps(delay);
    end
    if (mask[3]) begin
      core_rst_n = 1'b0;
      reset_event = 1'b1;
      core_resets++;
      core_reset_age = 0;
      core_reset_cycle = cycle;
      apply_jump();
      start_pending = 1'b0;
      header_pending = 1'b0;
      stop_deadline = 0;
    end
    for (int lane = 0; lane < 3; lane++) if (mask[lane]) rd_rst_n[lane] = 1'b0;
    if (mask[3]) begin
      automatic bit test_mode = scan_mode === 1'b1;
      fork
        close_ports(test_mode);
      join_none
    end
    wait_ps(cycles * period_ps);
    if (mask[3]) begin
      core_rst_n = 1'b1;
      ports_closed = 1'b0;
      reset_event = 1'b1;
      release_age = 0;
      ready_since_release = 1'b0;
    end
    for (int lane = 0; lane < 3; lane++) if (mask[lane]) rd_rst_n[lane] = 1'b1;
  endtask

  // expected words

  function automatic bit response_matches(input int index, input logic [31:0] word);
    logic [127:0] entry;
    logic [31:0] mask;
    entry = responses[index + 1];
    if (int'(entry[127:120]) != KIND_EXACT) return word[31:16] == entry[31:16];
    mask = {16'hFFFF, entry[111:96]};
    return ((word ^ entry[31:0]) & mask) == 0;
  endfunction

  function automatic int skipped_estimates(input int first, input int last);
    int count = 0;
    for (int i = first; i < last; i++) if (estimate_skipped[i]) count++;
    return count;
  endfunction

  function automatic int skipped_responses(input int first, input int last);
    int count = 0;
    for (int i = first; i < last; i++) if (response_skipped[i]) count++;
    return count;
  endfunction

  function automatic int skipped_statuses(input int first, input int last);
    int count = 0;
    for (int i = first; i < last; i++) if (status_skipped[i]) count++;
    return count;
  endfunction

  task automatic check_estimate_latency(input int index);
    int last_word;
    longint window_end;
    last_word = int'(estimates[index + 1][55:32]);
    if (last_word == 0 || last_word >= SCRIPT_DEPTH) return;
    window_end = taken_cycle[last_word];
    if (window_end == 0 || window_end <= srv_low_cycle || window_end <= core_reset_cycle) return;
    if (cycle - window_end > ESTIMATE_LATENCY)
      fail($sformatf("estimate %0d arrived %0d cycles after its window's last decision word", index,
                     cycle - window_end));
  endtask

  // an estimate queued behind other words leaves no earlier than the fixed latency
  task automatic check_estimate_cycle(input int index, input logic [31:0] word);
    int last_word;
    longint window_end;
    longint elapsed;
    last_word = int'(estimates[index + 1][55:32]);
    if (last_word == 0 || last_word >= SCRIPT_DEPTH || !taken_settled[last_word]) return;
    window_end = taken_cycle[last_word];
    if (window_end <= core_reset_cycle) return;
    elapsed = head_cycle - window_end;
    if (head_queued) begin
      queued_estimates++;
      if (queued_floor == 0 || elapsed < queued_floor) queued_floor = elapsed;
    end else begin
      timed_estimates++;
      if (turn_latency == 0) turn_latency = elapsed;
      if (elapsed != turn_latency)
        fail($sformatf("estimate %0d (reader %0d) left %0d cycles after its window's last decision word, earlier ones %0d",
                       index, word[29:28], elapsed, turn_latency));
    end
    if (turn_latency != 0 && queued_floor != 0 && queued_floor < turn_latency)
      fail($sformatf("a queued estimate left %0d cycles after its window's last decision word, under the %0d of the others",
                     queued_floor, turn_latency));
  endtask

  task automatic check_estimate(input logic [31:0] word);
    int first;
    first = estimate_ptr;
    while (estimate_ptr < estimate_count && estimates[estimate_ptr + 1][31:0] != word &&
           (estimates[estimate_ptr + 1][56 +: 8] & FLAG_DROPPABLE))
      estimate_ptr++;
    if (first >= estimate_count) begin
      fail($sformatf("unexpected estimate %08h after all %0d expected", word, estimate_count));
    end else if (estimate_ptr >= estimate_count || estimates[estimate_ptr + 1][31:0] != word) begin
      fail($sformatf("estimate %0d (window order): expected %08h, seen %08h", first, estimates[first + 1][31:0],
                     word));
    end
    for (int i = first; i < estimate_ptr; i++) estimate_skipped[i] = 1'b1;
    check_estimate_latency(estimate_ptr);
    check_estimate_cycle(estimate_ptr, word);
    estimate_ptr++;
    estimates_seen++;
  endtask

  task automatic check_response(input logic [31:0] word);
    logic [127:0] entry;
    int kind;
    int expected;
    int first;
    first = response_ptr;
    while (response_ptr < response_count && !response_matches(response_ptr, word) &&
           (responses[response_ptr + 1][112 +: 8] & FLAG_DROPPABLE))
      response_ptr++;
    if (first >= response_count) begin
      fail($sformatf("unexpected read response %08h after all %0d expected", word, response_count));
    end else if (response_ptr >= response_count || !response_matches(response_ptr, word)) begin
      fail($sformatf("read response %0d (stream order): expected %08h (data mask %04h), seen %08h", first,
                     responses[first + 1][31:0], responses[first + 1][111:96], word));
    end else begin
      for (int i = first; i < response_ptr; i++) response_skipped[i] = 1'b1;
      entry = responses[response_ptr + 1];
      kind = int'(entry[127:120]);
      if (kind != KIND_EXACT && entry[111:96] == 16'hFFFF && word[15:0] != entry[15:0])
        fail($sformatf("read response %0d: %0d drops, expected %0d", response_ptr, word[15:0], entry[15:0]));
      if (kind == KIND_EST_DROPS) begin
        expected = skipped_estimates(int'(entry[95:80]), int'(entry[79:64]));
        if (estimate_ptr < int'(entry[79:64]))
          fail($sformatf("EST_DROPS read before estimate %0d was settled", int'(entry[79:64])));
        if (int'(word[15:0]) != expected)
          fail($sformatf("read response %0d: EST_DROPS %0d, bench counted %0d", response_ptr, word[15:0],
                         expected));
      end else if (kind == KIND_RSP_DROPS) begin
        expected = skipped_responses(int'(entry[95:80]), response_ptr) +
                   skipped_statuses(int'(entry[79:64]), int'(entry[63:48]));
        if (int'(word[15:0]) != expected)
          fail($sformatf("read response %0d: RSP_DROPS %0d, bench counted %0d", response_ptr, word[15:0],
                         expected));
      end
    end
    response_ptr++;
    responses_seen++;
  endtask

  function automatic bit status_matches(input int index, input logic [31:0] word);
    return ((word ^ statuses[index + 1][31:0]) & {16'hFFFF, statuses[index + 1][47:32]}) == 0;
  endfunction

  task automatic check_status(input logic [31:0] word);
    int first;
    first = status_ptr;
    while (status_ptr < status_count && !status_matches(status_ptr, word) &&
           (statuses[status_ptr + 1][56 +: 8] & FLAG_DROPPABLE))
      status_ptr++;
    if (first >= status_count) begin
      fail($sformatf("unexpected status word %08h after all %0d expected", word, status_count));
    end else if (status_ptr >= status_count || !status_matches(status_ptr, word)) begin
      fail($sformatf("status word %0d: expected %08h (mask %04h), seen %08h", first, statuses[first + 1][31:0],
                     statuses[first + 1][47:32], word));
    end
    for (int i = first; i < status_ptr; i++) status_skipped[i] = 1'b1;
    status_ptr++;
    statuses_seen++;
  endtask

  task automatic settle_sync();
    for (int i = estimate_ptr; i < sync_estimates; i++) begin
      if (!(estimates[i + 1][56 +: 8] & FLAG_DROPPABLE))
        fail($sformatf("estimate %0d (%08h) never arrived", i, estimates[i + 1][31:0]));
      estimate_skipped[i] = 1'b1;
    end
    if (estimate_ptr < sync_estimates) estimate_ptr = sync_estimates;
    for (int i = response_ptr; i < sync_responses; i++) begin
      if (!(responses[i + 1][112 +: 8] & FLAG_DROPPABLE))
        fail($sformatf("read response %0d (%08h) never arrived", i, responses[i + 1][31:0]));
      response_skipped[i] = 1'b1;
    end
    if (response_ptr < sync_responses) response_ptr = sync_responses;
    for (int i = status_ptr; i < sync_statuses; i++) begin
      if (!(statuses[i + 1][56 +: 8] & FLAG_DROPPABLE))
        fail($sformatf("status word %0d (%08h) never arrived", i, statuses[i + 1][31:0]));
      status_skipped[i] = 1'b1;
    end
    if (status_ptr < sync_statuses) status_ptr = sync_statuses;
  endtask

  // detector script

  function automatic bit gate_open(input int gate);
    if (gate == NO_GATE || latency_mode == LATENCY_FREE) return 1'b1;
    if (latency_mode == LATENCY_BUILD) return steps_sent() >= latency;
    return steps_sent() >= gate + latency;
  endfunction

  task automatic step_script();
    logic [63:0] entry;
    logic [7:0] op;
    int arg;
    int budget;
    budget = 32;
    while (!offer_held && !script_done && budget > 0) begin
      budget--;
      if (pause_count > 0) begin
        pause_count--;
        progress_age = 0;
        break;
      end
      if (waiting_sync) begin
        if (estimate_ptr >= sync_estimates && response_ptr >= sync_responses && status_ptr >= sync_statuses) begin
          waiting_sync = 1'b0;
        end else if (quiet_cycles >= SYNC_QUIET_CYCLES) begin
          settle_sync();
          waiting_sync = 1'b0;
        end else begin
          break;
        end
      end
      if (waiting_afe) begin
        if (afe_run === wait_afe_level) begin
          waiting_afe = 1'b0;
        end else begin
          wait_afe_limit--;
          if (wait_afe_limit <= 0) fail($sformatf("afe_run did not go to %0d", wait_afe_level));
          break;
        end
      end
      entry = script[script_ptr + 1];
      op = entry[63:56];
      arg = int'(entry[55:32]);
      if (op == OP_WORD) begin
        if (!gate_open(arg)) break;
        if (stall_percent > 0 && $urandom_range(99) < stall_percent) break;
        offer_held = 1'b1;
        offer_word = entry[15:0];
        offer_index = script_ptr + 1;
        script_ptr++;
        progress_age = 0;
        break;
      end
      script_ptr++;
      progress_age = 0;
      case (op)
        OP_PAUSE: pause_count = arg;
        OP_LATENCY: begin
          latency = arg;
          latency_mode = int'(entry[1:0]);
        end
        OP_STALL: stall_percent = arg;
        OP_SERVO: begin
          servo_percent = int'(entry[7:0]);
          servo_hold = arg;
        end
        OP_AFE_SEGMENT: afe_segment = arg;
        OP_AFE_EARLY: begin
          automatic int early_lane = arg;
          automatic int early_count = int'(entry[7:0]);
          fork
            early_pulses(early_lane, early_count);
          join_none
        end
        OP_AFE_HALT: begin
          afe_next_halt_words = arg;
          afe_next_halt_mask = int'(entry[2:0]);
        end
        OP_RESET: begin
          automatic logic [63:0] reset_entry = entry;
          fork
            reset_process(reset_entry);
          join_none
        end
        OP_JUMP: begin
          jump_estimates = arg;
          jump_responses = int'(entry[15:0]);
          jump_statuses = int'(entry[31:16]);
        end
        OP_SYNC: begin
          sync_estimates = arg;
          sync_responses = int'(entry[15:0]);
          sync_statuses = int'(entry[31:16]);
          waiting_sync = 1'b1;
          quiet_cycles = 0;
        end
        OP_MEASURE: begin
          measuring = entry[0];
          if (entry[0]) measure_requested = 1'b1;
        end
        OP_EXPECT_AFE: if (afe_run !== entry[0]) fail($sformatf("afe_run is %b, expected %b", afe_run, entry[0]));
        OP_WAIT_AFE: begin
          waiting_afe = 1'b1;
          wait_afe_level = entry[0];
          wait_afe_limit = arg;
        end
        OP_EXPECT_FLOW: flow_expected = entry[0];
        OP_EXPECT_TIMEOUT: begin
          timeout_expected = 1'b1;
          halt_cycle = 0;
        end
        OP_EXPECT_RISE: rise_deadline = arg;
        OP_SCAN_MODE: scan_mode = entry[0];
        OP_END: script_done = 1'b1;
        default: fail($sformatf("unknown script operation %02h at %0d", op, script_ptr));
      endcase
    end
  endtask

  // decision stream as the block sees it

  task automatic word_taken(input logic [15:0] word);
    run_words++;
    if (header_pending) begin
      header_pending = 1'b0;
      if (header_address == 8'h01) begin
        if (word[0]) begin
          start_pending = 1'b1;
          start_deadline = 480;
          epoch_active = 1'b0;
          run_words = 0;
          stop_deadline = 0;
        end else if (word[1]) begin
          stop_deadline = 460;
        end
      end
    end else if (word[15] && !word[14]) begin
      header_pending = 1'b1;
      header_address = word[7:0];
    end
  endtask

  // per-cycle checks, sampled just before the rising edge

  task automatic sample_cycle();
    bit det_taken;
    bit srv_taken;
    int backlog;
    cycle++;
    progress_age++;
    quiet_cycles++;

    if (released && ($isunknown(afe_run) || $isunknown(det_ready) || $isunknown(srv_valid)))
      fail("control output unknown after reset");
    if (released && srv_valid === 1'b1 && $isunknown(srv_data)) fail("srv_data unknown while srv_valid");

    if (ports_closed || (core_rst_n !== 1'b1 && scan_mode !== 1'b1)) begin
      if (det_ready !== 1'b0) fail("det_ready high during core reset");
      if (srv_valid !== 1'b0) fail("srv_valid high during core reset");
    end
    if (core_rst_n === 1'b0) begin
      core_reset_age++;
      if (core_reset_age >= 4 && afe_run !== 1'b0) fail("afe_run still high 3 cycles into a core reset");
    end
    if (released && core_rst_n === 1'b1) begin
      release_age++;
      if (det_ready === 1'b1) ready_since_release = 1'b1;
      if (release_age == 5 && !ready_since_release)
        fail("det_ready did not rise within 4 cycles of the core reset release");
    end

    // A handshake at the edge that applies a test-mode reset meets logic in reset, so nothing is taken.
    det_taken = det_valid === 1'b1 && det_ready === 1'b1 && core_rst_n === 1'b1;
    srv_taken = srv_valid === 1'b1 && srv_ready === 1'b1 && core_rst_n === 1'b1;

    if (previous_stalled && !reset_event) begin
      if (srv_valid !== 1'b1) fail("srv_valid fell before the word was taken");
      else if (srv_data !== previous_data) fail($sformatf("srv_data changed from %08h to %08h while stalled",
                                                             previous_data, srv_data));
    end
    previous_stalled = srv_valid === 1'b1 && srv_ready !== 1'b1 && core_rst_n === 1'b1;
    previous_data = srv_data;

    // afe_run rules
    for (int lane = 0; lane < 3; lane++) begin
      if (rd_rst_n[lane] === 1'b0) lane_reset_age[lane]++;
      else lane_reset_age[lane] = 0;
    end
    if (afe_run === 1'b1 && !afe_previous) begin
      if (!start_pending) fail("afe_run rose without a start command");
      if (afe_low_cycles < 64) fail($sformatf("afe_run rose after %0d cycles low", afe_low_cycles));
      for (int lane = 0; lane < 3; lane++)
        if (lane_reset_age[lane] >= 3) fail($sformatf("afe_run rose while lane %0d was in reset", lane));
      start_pending = 1'b0;
    end
    if (rise_deadline > 0) begin
      rise_deadline--;
      if (afe_run === 1'b1) rise_deadline = 0;
      else if (rise_deadline == 0) fail("afe_run did not rise in time after a start command");
    end
    if (timeout_expected) begin
      if (halt_cycle == 0 && lane_halted == 3'b111) halt_cycle = cycle;
      if (afe_run !== 1'b1 && afe_previous) begin
        if (halt_cycle == 0) fail("running ended before the lane clocks stopped");
        else if (cycle - halt_cycle < STEP_TIMEOUT_CYCLES || cycle - halt_cycle > STEP_TIMEOUT_CYCLES + TIMEOUT_MARGIN)
          fail($sformatf("step timeout %0d cycles after the lane clocks stopped", cycle - halt_cycle));
        timeout_expected = 1'b0;
      end
    end
    if (afe_run === 1'b1) afe_low_cycles = 0;
    else afe_low_cycles++;
    afe_previous = afe_run === 1'b1;
    if (start_pending && afe_run !== 1'b1 && rd_rst_n == 3'b111 && core_rst_n === 1'b1) begin
      start_deadline--;
      if (start_deadline == 0) fail("afe_run did not rise within 480 cycles of a start command");
    end
    if (stop_deadline > 0) begin
      stop_deadline--;
      if (afe_run !== 1'b1 && !start_pending) stop_deadline = 0;
      else if (stop_deadline == 0) fail("afe_run still high long after a stop command");
    end

    if (det_valid === 1'b1 && det_ready !== 1'b1 && flow_expected && core_rst_n === 1'b1)
      fail("a word was held off while the stream must flow");

    // measurement window: aligner backlog and a word offered every cycle
    backlog = steps_sent() - int'(run_words);
    if (measuring && !measure_done) begin
      if (!measure_active && det_valid === 1'b1 && backlog >= 24) measure_active = 1'b1;
      if (measure_active) begin
        if (backlog < 24 || det_valid !== 1'b1) begin
          measure_active = 1'b0;
          measure_done = 1'b1;
        end else begin
          measure_cycles++;
          if (det_taken) measure_words++;
        end
      end
    end else if (measure_active) begin
      measure_active = 1'b0;
      measure_done = 1'b1;
    end

    // cycle in which each step was sent
    if (!epoch_active || afe_starts != tracked_starts) begin
      tracked_sent = 0;
      tracked_starts = afe_starts;
    end
    while (tracked_sent < steps_sent() && tracked_sent + 1 < LANE_DEPTH) begin
      tracked_sent++;
      sent_cycle[tracked_sent] = cycle;
    end

    // first offer of each servo word
    if (srv_valid === 1'b1 && !servo_offered) begin
      head_cycle = cycle;
      head_queued = servo_popped;
      if (head_queued) head_cycle = cycle - queued_offer_shift;
    end
    servo_offered = srv_valid === 1'b1 && !srv_taken;
    servo_popped = srv_taken;

    if (det_taken) begin
      taken_cycle[offer_index] = cycle;
      taken_settled[offer_index] = step_settled(int'(script[offer_index][55:32]));
      word_taken(det_data);
      offer_held = 1'b0;
      progress_age = 0;
    end
    if (srv_ready !== 1'b1) srv_low_cycle = cycle;
    if (srv_taken) begin
      progress_age = 0;
      quiet_cycles = 0;
      case (srv_data[31:30])
        2'b00: check_estimate(srv_data);
        2'b01: check_response(srv_data);
        2'b10: check_status(srv_data);
        default: fail($sformatf("servo word of unknown type %08h", srv_data));
      endcase
    end
    reset_event = 1'b0;

    if (released) step_script();

    det_valid_next = offer_held;
    det_data_next = offer_held ? offer_word : 16'($urandom);
    if (servo_hold > 0) begin
      servo_hold--;
      srv_ready_next = 1'b0;
    end else begin
      srv_ready_next = $urandom_range(99) < servo_percent;
    end

    if (cycle > max_cycles) fail($sformatf("watchdog: run longer than %0d cycles", max_cycles));
    if (progress_age > WATCHDOG_CYCLES) fail($sformatf("watchdog: no progress for %0d cycles at script entry %0d",
                                                       WATCHDOG_CYCLES, script_ptr));
  endtask

  // run

  initial begin
    bit glitch_ready;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = 400000;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;

    // failing-input test of the queued-estimate rule: queued words are taken as offered this many cycles early
    if (!$value$plusargs("queued_offer_shift=%d", queued_offer_shift)) queued_offer_shift = 0;
    period_ps = int'(period_ns * 1000.0);
    void'($urandom(seed));
    folder = {"tests/cases/", test_name};
    $readmemh({folder, "/script.hex"}, script);
    $readmemh({folder, "/lane0.hex"}, lane0_words);
    $readmemh({folder, "/lane1.hex"}, lane1_words);
    $readmemh({folder, "/lane2.hex"}, lane2_words);
    $readmemh({folder, "/segments.hex"}, segments);
    $readmemh({folder, "/estimates.hex"}, estimates);
    $readmemh({folder, "/responses.hex"}, responses);
    $readmemh({folder, "/statuses.hex"}, statuses);
    script_count = int'(script[0]);
    segment_count = int'(segments[0]);
    estimate_count = int'(estimates[0]);
    response_count = int'(responses[0]);
    status_count = int'(statuses[0]);
    if ($isunknown(script[0]) || script_count == 0 || script_count >= SCRIPT_DEPTH || segment_count == 0 ||
        $isunknown(estimates[0]) || $isunknown(responses[0]) || $isunknown(statuses[0]))
      fail($sformatf("case data for %s missing or unreadable in %s", test_name, folder));
    $display("case %s: %0d script entries, %0d segments, %0d estimates, %0d read responses, %0d status words",
             test_name, script_count, segment_count, estimate_count, response_count, status_count);

    servo_percent = 100;
    lane_period_ps = 1250;
    for (int i = 0; i < ESTIMATE_DEPTH; i++) estimate_skipped[i] = 1'b0;
    for (int i = 0; i < RESPONSE_DEPTH; i++) response_skipped[i] = 1'b0;
    for (int i = 0; i < STATUS_DEPTH; i++) status_skipped[i] = 1'b0;
    for (int i = 0; i < SCRIPT_DEPTH; i++) begin
      taken_cycle[i] = 0;
      taken_settled[i] = 1'b0;
    end
    fork
      afe_controller();
      lane_process(0);
      lane_process(1);
      lane_process(2);
    join_none

    // power-up: lane resets released first, with their clocks stopped
    // The lane clocks run for a few periods inside the resets. A clear held low from time zero is no
    // event to the simulator, so only a clock edge applies it to the lane flops from a random start.
    repeat (2) @(posedge core_clk);
    ports_closed = 1'b1;
    repeat (4) begin
      rd_clk = 3'b111;
      wait_ps(lane_period_ps / 2);
      rd_clk = 3'b000;
      wait_ps(lane_period_ps - lane_period_ps / 2);
    end
    repeat (4) @(posedge core_clk);
    wait_ps(period_ps / 3);
    rd_rst_n = 3'b111;
    repeat (10) @(posedge core_clk);
    wait_ps(period_ps / 3);
    core_rst_n = 1'b1;
    ports_closed = 1'b0;
    release_age = 0;
    released = 1'b1;

    forever begin
      @(posedge core_clk);
      wait_ps(period_ps / 5);
      det_valid = $urandom_range(1);
      det_data = 16'($urandom);
      srv_ready = $urandom_range(1);
      wait_ps(period_ps / 10);
      glitch_ready = det_ready;
      wait_ps(period_ps / 10);
      det_valid = det_valid_next;
      det_data = det_data_next;
      srv_ready = srv_ready_next;
      wait_ps(period_ps - period_ps / 5 - 2 * (period_ps / 10) - 1);
      if (!reset_event && core_rst_n === 1'b1 && det_ready !== glitch_ready)
        fail("det_ready follows det_valid, det_data or srv_ready within a cycle");
      sample_cycle();
      if (script_done && !finished) begin
        if (estimate_ptr >= estimate_count && response_ptr >= response_count && status_ptr >= status_count) begin
          if (quiet_cycles >= DRAIN_CYCLES) finish_run();
        end else if (quiet_cycles >= SYNC_QUIET_CYCLES + DRAIN_CYCLES) begin
          fail($sformatf("missing at the end: estimates %0d of %0d, read responses %0d of %0d, status words %0d of %0d",
                         estimate_ptr, estimate_count, response_ptr, response_count, status_ptr, status_count));
        end
      end
    end
  end

  task automatic finish_run();
    real samples_per_cycle;
    if (measure_requested) begin
      if (measure_cycles < 1000) fail($sformatf("throughput window too short (%0d cycles)", measure_cycles));
      samples_per_cycle = 12.0 * real'(measure_words) / real'(measure_cycles);
      $display("throughput window: %0d decision words in %0d cycles", measure_words, measure_cycles);
      $display("FIGURE samples_per_cycle %0.2f", samples_per_cycle);
      if (measure_words != measure_cycles) fail($sformatf("%0.3f samples per cycle with a backlog", samples_per_cycle));
    end
    $display("estimates %0d of %0d, read responses %0d of %0d, status words %0d of %0d, afe starts %0d, core resets %0d",
             estimates_seen, estimate_count, responses_seen, response_count, statuses_seen, status_count, afe_starts,
             core_resets);
    if (estimates_seen > 0 && timed_estimates == 0) begin
      fail("no estimate could be timed from its window's last decision word");
      return;
    end
    $display("estimate timing: %0d estimates %0d cycles after their window's last decision word, %0d behind other words",
             timed_estimates, turn_latency, queued_estimates);
    if (queued_estimates > 0) $display("earliest estimate behind other words: %0d cycles", queued_floor);
    $display("FIGURE cycles %0d", cycle);
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  endtask

endmodule
