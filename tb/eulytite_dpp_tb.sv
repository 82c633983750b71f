// Eulytite-DPP top-level testbench
`timescale 1ns/1ps

module eulytite_dpp_tb;

  // Host operations
  localparam int OP_END = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_POLL = 3;
  localparam int OP_WAIT = 4;
  localparam int OP_MEM_WRITE = 5;
  localparam int OP_MEM_CHECK = 6;
  localparam int OP_FIGURE = 7;
  localparam int OP_CLK_RESET = 8;
  localparam int OP_CFG_RESET = 9;
  localparam int OP_INDEX = 10;
  localparam int OP_LOST = 11;
  localparam int OP_PROBE = 12;
  localparam int OP_HISTORY = 13;
  localparam int OP_DRAIN = 14;
  localparam int OP_DEADLINE = 15;
  localparam int OP_MARK = 16;
  localparam int OP_MEM_WATCH = 17;
  localparam int OP_ABORT = 18;
  localparam int OP_AFTER_SOLVE = 19;
  localparam int OP_TAKE_CHANNEL = 20;
  localparam int OP_HAND_LOAD = 21;

  // Record compare modes
  localparam int EXACT = 0;
  localparam int PREFIX = 1;

  // Registers that the host uses itself
  localparam logic [7:0] CTRL = 8'h01;
  localparam logic [7:0] SOLVE = 8'h08;
  localparam logic [7:0] STATUS = 8'h09;
  localparam logic [7:0] SWAP = 8'h0A;
  localparam logic [7:0] BANK_SELECT = 8'h0B;
  localparam logic [7:0] SAMPLE_INDEX = 8'h0E;
  localparam logic [7:0] LOST = 8'h10;
  localparam logic [7:0] MEM_ADDR = 8'h18;
  localparam logic [7:0] MEM_DATA = 8'h19;

  localparam int TRIGGER_LATENCY = 9;
  localparam int MEMORY_WORDS = 16384;
  localparam int WEIGHTS = 4;
  localparam int SWAP_SETTLE = 300;
  localparam int ERROR_LIMIT = 20;

  // Fewest cfg_clk cycles from the edge after which cfg_req rises to the edge that registers cfg_ack
  // The pin register, the internal request and both acknowledge synchronizer flops come first, so no
  // clk rate gives less.
  localparam int ACK_LATENCY_MIN = 5;

  // Register-port times that the interface description gives for clk at 75 MHz
  localparam int ACK_LATENCY_MAX = 6;
  localparam int FLUSH_CYCLES = 4;
  localparam int FALL_LATENCY_MIN = 12;
  localparam int FALL_LATENCY_MAX = 13;

  // A CTRL write that sets HOST_OWN can wait for a swap of 136 clk cycles, 37 cfg_clk cycles rounded up
  localparam int OWN_WAIT_CYCLES = 37;

  // Kinds of register access, for the latency figures
  localparam int ACCESS_PLAIN = 0;
  localparam int ACCESS_AFTER_DROP = 1;
  localparam int ACCESS_AFTER_LATE_ACK = 2;
  localparam int ACCESS_OTHER = 3;

  // Design under test
  logic        clk;
  logic        rst_n;
  logic        cfg_clk;
  logic        cfg_rst_n;
  logic [55:0] adc_data;
  logic [3:0]  adc_or;
  logic        cfg_req;
  logic        cfg_we;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [63:0] evt_data;
  logic        evt_valid;
  logic        evt_ready;
  logic [3:0]  fast_trig;
  logic        veto;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  eulytite_dpp dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .adc_data  (adc_data),
    .adc_or    (adc_or),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .evt_data  (evt_data),
    .evt_valid (evt_valid),
    .evt_ready (evt_ready),
    .fast_trig (fast_trig),
    .veto      (veto),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Case files
  logic [31:0] stim_mem [MEMORY_WORDS];
  logic [31:0] script_mem [MEMORY_WORDS];
  logic [31:0] expected_mem [MEMORY_WORDS];
  string test_name;
  real period_ns;
  int errors;

  function automatic int stim(input int address);
    return int'(stim_mem[address]);
  endfunction

  function automatic int expected(input int address);
    return int'(expected_mem[address]);
  endfunction

  // Report a failed check, and stop after too many
  function automatic void fail(input string message);
    $display("MISMATCH at %0.1f ns: %s", $realtime, message);
    errors++;
    if (errors >= ERROR_LIMIT) begin
      $display("bench: %0d mismatches, stopping", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Clocks
  // Each rising edge's time is noted before the edge, so that a process woken by it reads the new time.
  real clk_rise_time;
  real clk_step;
  real cfg_rise_time;
  real cfg_clk_stretch;

  initial begin
    clk = 1'b0;
    clk_rise_time = 0.0;
    clk_step = 0.0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 13.333;
    end
    forever begin
      #(period_ns / 2.0);
      if (!clk) begin
        clk_step = $realtime - clk_rise_time;
        clk_rise_time = $realtime;
      end
      clk = ~clk;
    end
  end

  initial begin
    cfg_clk = 1'b0;
    cfg_rise_time = 0.0;
    cfg_clk_stretch = 0.0;
    #7.3;
    forever begin
      #25.0;
      if (!cfg_clk) begin
        cfg_rise_time = $realtime;
      end
      cfg_clk = ~cfg_clk;

      // Lengthen a low phase when the host asks, to move the next rising edge against clk
      if (!cfg_clk && cfg_clk_stretch > 0.0) begin
        #(cfg_clk_stretch);
        cfg_clk_stretch = 0.0;
      end
    end
  end

  // Segment state shared by the processes
  int  segment;
  int  segment_count;
  int  segment_head;
  int  expect_head;
  int  segment_length;
  int  sample_now;
  bit  sampling;
  bit  clk_in_reset;
  bit  cfg_in_reset;
  bit  clk_reset_request;
  int  clk_reset_hold;
  longint clk_edges;
  longint release_edge;
  bit  clk_released;
  int  record_mode;

  // Channel generators
  int unsigned channel_rng [4];
  int channel_lp [4];
  int channel_y [4];
  int channel_leak [4];
  int pulse_low [4];
  int leak_next [4];
  int span_next [4];
  int unsigned checksum [4];
  int veto_next;
  int holdoff_next;
  int unsigned ready_rng;

  function automatic int channel_param(input int c, input int slot);
    return stim(segment_head + 16 + 16 * c + slot);
  endfunction

  function automatic int list_word(input int c, input int slot, input int index, input int field);
    return stim(channel_param(c, slot + 1) + 2 * index + field);
  endfunction

  function automatic int pulse_word(input int c, input int index, input int field);
    return stim(channel_param(c, 9) + 3 * index + field);
  endfunction

  function automatic int unsigned xorshift(input int unsigned state);
    int unsigned next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  task automatic start_generators();
    for (int c = 0; c < 4; c++) begin
      channel_rng[c] = stim_mem[segment_head + 16 + 16 * c];
      channel_lp[c] = 0;
      channel_y[c] = 0;
      channel_leak[c] = 0;
      pulse_low[c] = 0;
      leak_next[c] = 0;
      span_next[c] = 0;
      checksum[c] = 0;
    end
    veto_next = 0;
    holdoff_next = 0;
    ready_rng = stim_mem[segment_head + 3];
  endtask

  // Advance one channel's recurrence by one sample
  task automatic step_channel(input int c, input int k, output logic [13:0] code, output logic flag);
    int white;
    int noise;
    int deposit;
    int value;
    int index;
    int pulses;
    int t0;
    int rise;
    int clamped;
    bit in_span;

    channel_rng[c] = xorshift(channel_rng[c]);
    white = int'(channel_rng[c] >> 20) - 2048;
    channel_lp[c] = channel_lp[c] + ((white - channel_lp[c]) >>> channel_param(c, 5));
    noise = (white * channel_param(c, 4) + channel_lp[c] * channel_param(c, 6)) >>> 8;

    // Sum leakage and pulse charge
    while (leak_next[c] < channel_param(c, 10) && list_word(c, 10, leak_next[c], 0) == k) begin
      channel_leak[c] = list_word(c, 10, leak_next[c], 1);
      leak_next[c]++;
    end
    deposit = channel_leak[c];
    pulses = channel_param(c, 8);
    while (pulse_low[c] < pulses && pulse_word(c, pulse_low[c], 0) + 128 <= k) begin
      pulse_low[c]++;
    end
    index = pulse_low[c];
    while (index < pulses && pulse_word(c, index, 0) <= k) begin
      t0 = pulse_word(c, index, 0);
      rise = pulse_word(c, index, 2);
      if (k < t0 + (1 << rise)) begin
        deposit += pulse_word(c, index, 1) >>> rise;
      end
      index++;
    end

    // Decay the preamplifier level
    if (channel_param(c, 2) != 0) begin
      channel_y[c] -= channel_y[c] >>> channel_param(c, 2);
    end
    if (channel_param(c, 3) != 0) begin
      channel_y[c] -= channel_y[c] >>> channel_param(c, 3);
    end
    channel_y[c] += deposit;

    // Clamp and flag
    value = channel_param(c, 1) + channel_y[c] + noise;
    clamped = value < 0 ? 0 : (value > 16383 ? 16383 : value);
    while (span_next[c] < channel_param(c, 12) && list_word(c, 12, span_next[c], 1) < k) begin
      span_next[c]++;
    end
    in_span = span_next[c] < channel_param(c, 12) && list_word(c, 12, span_next[c], 0) <= k;
    code = clamped[13:0];
    flag = (clamped != value) || in_span;
  endtask

  function automatic bit in_list(input int slot, input int index, input int k);
    int count;
    count = stim(segment_head + slot);
    return index < count && stim(stim(segment_head + slot + 1) + 2 * index) <= k;
  endfunction

  // Drive one sample of every channel, veto and ready
  task automatic drive_sample(input int k);
    logic [13:0] code;
    logic flag;
    logic [55:0] data;
    logic [3:0] flags;
    int block;
    int table_address;

    for (int c = 0; c < 4; c++) begin
      step_channel(c, k, code, flag);
      data[14 * c +: 14] = code;
      flags[c] = flag;
      checksum[c] = checksum[c] * 33 + {17'd0, flag, code};
      if (k % 1024 == 1023) begin
        block = k / 1024;
        table_address = expect_head + 6 * c + 4;
        if (block < expected(table_address + 1) && checksum[c] != expected_mem[expected(table_address) + block]) begin
          fail($sformatf("generator mismatch: channel %0d block %0d checksum %08h, expected %08h",
                         c, block, checksum[c], expected_mem[expected(table_address) + block]));
        end
        checksum[c] = 0;
      end
    end
    adc_data <= data;
    adc_or <= flags;

    while (veto_next < stim(segment_head + 1) && stim(stim(segment_head + 2) + 2 * veto_next + 1) < k) begin
      veto_next++;
    end
    veto <= in_list(1, veto_next, k);

    ready_rng = xorshift(ready_rng);
    while (holdoff_next < stim(segment_head + 5) && stim(stim(segment_head + 6) + 2 * holdoff_next + 1) < k) begin
      holdoff_next++;
    end
    evt_ready <= (int'(ready_rng >> 24) < stim(segment_head + 4)) && !in_list(5, holdoff_next, k);
  endtask

  // Open segment s at its first sample
  task automatic open_segment(input int s);
    segment = s;
    segment_head = stim(1 + s);
    expect_head = expected(1 + s);
    segment_length = stim(segment_head);
    record_mode = expected(expect_head + 28);
    start_generators();
    for (int c = 0; c < 4; c++) begin
      record_index[c] = 0;
      records_seen[c] = 0;
      detect_index[c] = 0;
    end
    latency_done = 1'b0;
    $display("bench: segment %0d starts, %0d samples", s, segment_length);
  endtask

  // clk domain: resets, samples, veto and ready
  int reset_countdown;
  int start_countdown;
  longint reset_edge;
  bit zero_window;

  initial begin
    rst_n = 1'b0;
    adc_data = '0;
    adc_or = '0;
    veto = 1'b0;
    evt_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    segment = -1;
    sampling = 1'b0;
    clk_in_reset = 1'b0;
    clk_reset_request = 1'b0;
    clk_released = 1'b0;
    clk_edges = 0;
    reset_countdown = 12;
    start_countdown = -1;
    reset_edge = 0;
    release_edge = -1;
    zero_window = 1'b0;
  end

  always @(posedge clk) begin
    clk_edges++;

    // Assert a requested reset
    if (clk_reset_request) begin
      clk_reset_request = 1'b0;
      rst_n <= 1'b0;
      reset_countdown = clk_reset_hold;
      reset_edge = clk_edges;
      sampling = 1'b0;
      sample_now = -1;
      clk_released = 1'b0;
      evt_ready <= 1'b0;
      $display("bench: clk reset asserted in segment %0d", segment);
    end

    // Mark the edges on which the synchronized reset has acted
    if (reset_countdown >= 0 && clk_edges == reset_edge + 3) begin
      clk_in_reset = 1'b1;
      zero_window = 1'b1;
    end
    if (release_edge >= 0 && clk_edges == release_edge + 3) begin
      clk_in_reset = 1'b0;
    end

    // Release the reset and start the next segment two edges later
    if (reset_countdown > 0) begin
      reset_countdown--;
      if (reset_countdown > 0 && clk_edges > reset_edge + 4) begin
        evt_ready <= ~evt_ready;
      end
    end else if (reset_countdown == 0) begin
      rst_n <= 1'b1;
      reset_countdown = -1;
      release_edge = clk_edges;
      clk_released = 1'b1;
      start_countdown = 2;
      evt_ready <= 1'b1;
    end

    if (start_countdown == 0) begin
      start_countdown = -1;
      zero_window = 1'b0;
      open_segment(segment + 1);
      sampling = 1'b1;
      sample_now = -1;
    end else if (start_countdown > 0) begin
      start_countdown--;
    end

    if (sampling) begin
      sample_now++;
      drive_sample(sample_now);
    end
  end

  // Event stream checks
  int record_index [4];
  int records_seen [4];
  int records_total;
  bit was_stalled;
  logic [63:0] stalled_data;

  function automatic string record_text(input logic [63:0] r);
    return $sformatf("ch %0d class %0d bank %0d pileup %0d unweighted %0d or %0d veto %0d src %0d kp %0d energy %0d",
                     r[63:62], r[61:59], r[58], r[57], r[56], r[55], r[54], r[53:52], r[51:24],
                     $signed(r[23:0]));
  endfunction

  function automatic logic [63:0] model_record(input int c, input int index);
    int address;
    address = expected(expect_head + 6 * c) + 2 * index;
    return {expected_mem[address], expected_mem[address + 1]};
  endfunction

  task automatic take_record(input logic [63:0] r);
    int c;
    int count;
    logic [63:0] model;

    c = int'(r[63:62]);
    count = expected(expect_head + 6 * c + 1);
    records_total++;
    records_seen[c]++;
    if (segment < 0) begin
      fail($sformatf("record before the first segment: %s", record_text(r)));
      return;
    end
    if (record_index[c] >= count) begin
      fail($sformatf("segment %0d channel %0d: unexpected record %0d: %s", segment, c, records_seen[c], record_text(r)));
      return;
    end
    model = model_record(c, record_index[c]);
    if (model != r) begin
      fail($sformatf("segment %0d channel %0d record %0d:\n  seen     %s\n  expected %s", segment, c,
                     record_index[c], record_text(r), record_text(model)));
    end
    record_index[c]++;
  endtask

  // Merged detection check, nine edges behind the samples
  int detect_index [4];
  bit latency_done;

  function automatic bit model_detect(input int c, input int k);
    int table_address;
    int count;
    table_address = expected(expect_head + 6 * c + 2);
    count = expected(expect_head + 6 * c + 3);
    while (detect_index[c] < count && expected(table_address + 2 * detect_index[c] + 1) < k) begin
      detect_index[c]++;
    end
    return detect_index[c] < count && expected(table_address + 2 * detect_index[c]) <= k;
  endfunction

  always @(negedge clk) begin
    int k;
    logic want;

    // Outputs are defined zero from the edge on which the reset acts until the new segment runs
    if (zero_window) begin
      if (evt_valid !== 1'b0) begin
        fail("evt_valid is not 0 during or just after a clk reset");
      end
      if (fast_trig !== 4'h0) begin
        fail($sformatf("fast_trig is %b during or just after a clk reset", fast_trig));
      end
    end

    if (sampling) begin

      // Stream handshake
      if (was_stalled && (evt_valid !== 1'b1 || evt_data !== stalled_data)) begin
        fail("evt_data or evt_valid changed while evt_ready was 0");
      end
      if (evt_valid === 1'b1 && evt_ready === 1'b1) begin
        take_record(evt_data);
      end
      was_stalled = evt_valid === 1'b1 && evt_ready === 1'b0;
      stalled_data = evt_data;

      // fast_trig against the model's detection intervals
      k = sample_now - TRIGGER_LATENCY;
      for (int c = 0; c < 4; c++) begin
        want = k >= 0 && k < segment_length && model_detect(c, k);
        if (fast_trig[c] !== want) begin
          fail($sformatf("segment %0d fast_trig[%0d] is %b for sample %0d, expected %b", segment, c, fast_trig[c], k,
                         want));
        end
      end

      // Directed step for the trigger latency
      if (stim(segment_head + 7) != 0 && !latency_done && fast_trig[stim(segment_head + 8)] === 1'b1
          && sample_now >= stim(segment_head + 9)) begin
        latency_done = 1'b1;
        $display("bench: step at sample %0d shows on fast_trig[%0d] %0d edges later", stim(segment_head + 9),
                 stim(segment_head + 8), sample_now - stim(segment_head + 9));
        $display("FIGURE trigger_latency %0d", sample_now - stim(segment_head + 9));
      end
    end else begin
      was_stalled = 1'b0;
    end
  end

  // cfg_clk domain: acknowledge checks
  bit cfg_ack_before;
  bit cfg_req_before;
  longint cfg_edges;
  longint cfg_reset_edge;
  longint cfg_release_edge;

  // The host's requests, by the edges after which it raised and dropped cfg_req
  typedef struct {
    bit         tracked;
    longint     raised;
    longint     dropped;
    longint     acknowledged;
    int         acks;
    int         kind;
    logic [7:0] address;
    bit         held;
    bit         host_own;
  } request_t;

  request_t request;
  request_t previous;

  // Latency figures
  int rise_count [4];
  int rise_min [4];
  int rise_max [4];
  int fall_count [2];
  int fall_min [2];
  int fall_max [2];

  always @(posedge cfg_clk) begin
    cfg_edges++;
  end

  // Window accesses, SOLVE and CTRL writes that set HOST_OWN can wait inside the block
  function automatic void note_raise(input int kind, input bit write, input logic [7:0] address,
                                     input logic [31:0] data);
    bit host_own;
    host_own = write && address == CTRL && data[11:8] != 4'h0;
    previous = request;
    request = '{tracked: 1'b1, raised: cfg_edges, dropped: -1, acknowledged: -1, acks: 0, kind: kind,
                address: address, held: address == MEM_DATA || address == SOLVE || host_own, host_own: host_own};
  endfunction

  function automatic void note_drop();
    request.dropped = cfg_edges;
  endfunction

  function automatic void note_untracked();
    previous = request;
    request.tracked = 1'b0;
  endfunction

  function automatic void note_figure(inout int count, inout int low, inout int high, input int value);
    if (count == 0 || value < low) begin
      low = value;
    end
    if (count == 0 || value > high) begin
      high = value;
    end
    count++;
  endfunction

  // Judge an acknowledge registered at edge cfg_edges against the request that it can answer
  // The host may raise its next request at the falling edge at which it sees cfg_ack, just before these
  // checks run, so an edge no later than that raise belongs to the request before.
  function automatic void take_ack_rise();
    int latency;
    int kind;

    if (cfg_edges <= request.raised) begin
      if (previous.tracked && previous.dropped >= 0) begin
        fail($sformatf("cfg_ack rose %0d cfg_clk cycles after cfg_req was dropped", cfg_edges - previous.dropped));
      end else begin
        fail("cfg_ack rose without a request");
      end
      return;
    end
    latency = int'(cfg_edges - request.raised);
    if (request.dropped >= 0 && cfg_edges > request.dropped) begin
      fail($sformatf("cfg_ack rose %0d cfg_clk cycles after cfg_req was dropped", cfg_edges - request.dropped));
    end else if (request.acks > 0) begin
      fail($sformatf("a second acknowledge for the request to %02h, %0d cycles after it", request.address,
                     latency));
    end else if (latency < ACK_LATENCY_MIN) begin
      fail($sformatf("cfg_ack rose %0d cycles after the request to %02h, sooner than the port's minimum of %0d",
                     latency, request.address, ACK_LATENCY_MIN));
    end
    request.acks++;
    request.acknowledged = cfg_edges;

    // Keep accesses that can wait inside out of the figures
    kind = request.held ? ACCESS_OTHER : request.kind;
    note_figure(rise_count[kind], rise_min[kind], rise_max[kind], latency);

    // Hold register accesses to their stated times
    if (clk_rated() && (kind == ACCESS_PLAIN || kind == ACCESS_AFTER_LATE_ACK) && latency > ACK_LATENCY_MAX) begin
      fail($sformatf("cfg_ack rose %0d cycles after the request to %02h, later than %0d", latency, request.address,
                     ACK_LATENCY_MAX));
    end
    if (clk_rated() && kind == ACCESS_AFTER_DROP && latency > ACK_LATENCY_MAX + FLUSH_CYCLES) begin
      fail($sformatf("cfg_ack rose %0d cycles after the request to %02h raised at once after a drop, later than %0d",
                     latency, request.address, ACK_LATENCY_MAX + FLUSH_CYCLES));
    end
    if (clk_rated() && request.host_own
        && latency > ACK_LATENCY_MAX + OWN_WAIT_CYCLES + (request.kind == ACCESS_AFTER_DROP ? FLUSH_CYCLES : 0)) begin
      fail($sformatf("cfg_ack rose %0d cycles after a CTRL write that sets HOST_OWN, later than %0d", latency,
                     ACK_LATENCY_MAX + OWN_WAIT_CYCLES));
    end
  endfunction

  // Note the fall after a plain register access dropped in the cycle of its acknowledge or the next
  function automatic void take_ack_fall();
    request_t done;
    int gap;
    int latency;
    done = cfg_edges <= request.raised ? previous : request;
    gap = int'(done.dropped - done.acknowledged);
    if (!done.tracked || done.kind != ACCESS_PLAIN || done.acks != 1 || done.dropped < 0 || gap > 1 || done.held) begin
      return;
    end
    latency = int'(cfg_edges - done.raised);
    note_figure(fall_count[gap], fall_min[gap], fall_max[gap], latency);
    if (clk_rated() && gap == 1 && (latency < FALL_LATENCY_MIN || latency > FALL_LATENCY_MAX)) begin
      fail($sformatf("cfg_ack fell %0d cycles after the request to %02h rose, outside %0d to %0d", latency,
                     done.address, FALL_LATENCY_MIN, FALL_LATENCY_MAX));
    end
  endfunction

  function automatic bit clk_rated();
    return period_ns > 13.2 && period_ns < 13.5;
  endfunction

  // Judge just after the falling edge, once the host's drives at that edge have settled
  always @(negedge cfg_clk) begin
    #0.001;
    if (cfg_in_reset && cfg_edges >= cfg_reset_edge + 3 && cfg_ack !== 1'b0) begin
      fail("cfg_ack is not 0 during a cfg_clk reset");
    end
    // An acknowledge answers the request as it stood at the edge that raised it
    // Until a cfg_clk reset has passed its synchronizer, cfg_ack holds whatever power-up left in its
    // register, so neither rise is judged then.
    if (!(cfg_in_reset && cfg_edges < cfg_reset_edge + 3)) begin
      if (cfg_ack === 1'b1 && !cfg_ack_before) begin
        if (request.tracked) begin
          take_ack_rise();
        end else if (!cfg_req_before) begin
          fail("cfg_ack rose without a request");
        end
      end
      if (cfg_ack === 1'b1 && !cfg_ack_before && clk_in_reset) begin
        fail("cfg_ack rose while the clk domain is in reset");
      end
      if (cfg_ack !== 1'b1 && cfg_ack_before) begin
        take_ack_fall();
      end
    end
    cfg_ack_before = cfg_ack === 1'b1;
    cfg_req_before = cfg_req === 1'b1;
  end

  // Register-port host
  int raise_sample;
  int ack_sample;
  int deadline_segment;
  int deadline_sample;
  int access_limit;
  int next_access_kind;
  longint solve_clk;

  // Wait for cfg_ack to reach a level, and give up on a hung port
  task automatic wait_ack(input logic level, input int limit, input string what);
    int waited;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("cfg_ack not %b after %0d cfg_clk cycles: %s", level, limit, what));
        $display("BENCH FAIL");
        $finish;
      end
    end while (cfg_ack !== level);
  endtask

  // Drive the port while cfg_clk is low, so that the next rising edge samples it without a race
  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    string what;
    what = $sformatf("%s of address %02h", write ? "write" : "read", address);
    if (cfg_clk) begin
      @(negedge cfg_clk);
    end
    cfg_req <= 1'b1;
    cfg_we <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    note_raise(next_access_kind, write, address, data);
    next_access_kind = ACCESS_PLAIN;
    raise_sample = sample_now;
    if (write && address == SOLVE) begin
      solve_clk = clk_edges;
    end
    wait_ack(1'b1, access_limit, what);
    read_data = cfg_rdata;
    ack_sample = sample_now;
    if (deadline_segment >= 0 && (segment != deadline_segment || ack_sample > deadline_sample)) begin
      fail($sformatf("%s acknowledged at segment %0d sample %0d, after its deadline %0d", what, segment,
                     ack_sample, deadline_sample));
    end
    cfg_req <= 1'b0;
    note_drop();
    wait_ack(1'b0, 64, what);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    cfg_access(1'b1, address, data, ignored);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    cfg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic check_register(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] want);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== want) begin
      fail($sformatf("register %02h reads %08h, expected %08h (mask %08h)", address, data, want, mask));
    end
  endtask

  task automatic set_window(input int select, input int address);
    write_register(MEM_ADDR, (select << 16) | (address & 511));
  endtask

  // Wait until the clk side reaches a sample of a segment
  task automatic wait_sample(input int s, input int k);
    if (segment > s || (segment == s && sampling && sample_now > k + 64)) begin
      fail($sformatf("script behind schedule: segment %0d sample %0d, wanted %0d", segment, sample_now, k));
    end
    while (!(segment == s && sampling && sample_now >= k) && segment <= s) begin
      @(posedge cfg_clk);
    end
  endtask

  // Records still owed by the current segment
  function automatic int records_owed();
    int owed;
    owed = 0;
    for (int c = 0; c < 4; c++) begin
      owed += expected(expect_head + 6 * c + 1) - record_index[c];
    end
    return owed;
  endfunction

  task automatic drain();
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (waited < 60000) begin
      @(posedge clk);
      waited++;
      if (evt_valid === 1'b1) begin
        quiet = 0;
      end else begin
        quiet++;
      end
      if (record_mode == EXACT && records_owed() == 0 && quiet > 200) begin
        break;
      end
      if (record_mode != EXACT && quiet > 2000) begin
        break;
      end
    end
    if (record_mode == EXACT && records_owed() != 0) begin
      for (int c = 0; c < 4; c++) begin
        if (record_index[c] != expected(expect_head + 6 * c + 1)) begin
          fail($sformatf("segment %0d channel %0d: %0d records seen, %0d expected", segment, c, record_index[c],
                         expected(expect_head + 6 * c + 1)));
        end
      end
    end
    $display("bench: segment %0d drained, %0d records so far", segment, records_total);
  endtask

  // clk reset with a request held across it (mode 1) or raised as it ends (mode 2)
  task automatic clk_reset(input int mode, input int hold);
    logic [31:0] data;
    clk_reset_hold = hold;
    clk_reset_request = 1'b1;
    wait (clk_in_reset);
    if (mode == 1) begin
      @(posedge cfg_clk);
      cfg_req <= 1'b1;
      cfg_we <= 1'b0;
      cfg_addr <= MEM_DATA;
      cfg_wdata <= '0;
      note_untracked();
      wait (clk_released);
      wait_ack(1'b1, 200, "read held across a clk reset");
      @(posedge cfg_clk);
      cfg_req <= 1'b0;
      wait_ack(1'b0, 64, "read held across a clk reset");
    end else begin
      wait (clk_released);
      while (clk_edges < release_edge + 2) begin
        @(posedge clk);
      end
      next_access_kind = ACCESS_OTHER;
      check_register(8'h02, 32'hFFFF_FFFF, 32'h0007_6800);
    end
    wait (sampling);
  endtask

  // cfg_clk reset cutting an access, then an access in the first cycle after it ends
  task automatic cfg_reset(input int kind, input int delay, input int hold, input logic [7:0] address,
                           input logic [31:0] want);
    logic [31:0] data;
    @(posedge cfg_clk);
    cfg_req <= 1'b1;
    cfg_we <= kind == 0 || kind == 3;
    cfg_addr <= kind == 0 ? MEM_ADDR : (kind == 1 ? SAMPLE_INDEX : MEM_DATA);
    cfg_wdata <= 32'h0008_0000 | delay;
    note_untracked();
    repeat (delay) @(posedge cfg_clk);
    cfg_rst_n <= 1'b0;
    cfg_req <= 1'b0;
    cfg_reset_edge = cfg_edges;
    cfg_in_reset = 1'b1;
    repeat (hold) @(posedge cfg_clk);
    cfg_rst_n <= 1'b1;
    @(posedge cfg_clk);
    @(posedge cfg_clk);
    cfg_in_reset = 1'b0;
    cfg_req <= 1'b1;
    cfg_we <= 1'b0;
    cfg_addr <= address;
    wait_ack(1'b1, 200, "read after a cfg_clk reset");
    data = cfg_rdata;
    if (data !== want) begin
      fail($sformatf("read of %02h after a cfg_clk reset gives %08h, expected %08h", address, data, want));
    end
    @(posedge cfg_clk);
    cfg_req <= 1'b0;
    wait_ack(1'b0, 64, "read after a cfg_clk reset");
  endtask

  // Access dropped a number of cycles after its request, which rises at a chosen phase of clk
  int aborts_answered;
  int aborts_at_drop;
  int aborts_unanswered;

  task automatic abort_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                              input logic [31:0] want, input int delay, input int phase_ps);
    real lead;
    real stretch;
    bit answered;
    bit at_drop;
    logic [31:0] read_data;
    string what;

    what = $sformatf("%s of %02h dropped %0d cycles after its request", write ? "write" : "read", address, delay);

    // Stretch the coming low phase so that the first edge to sample the request falls phase_ps after a clk edge
    if (!cfg_clk) begin
      @(posedge cfg_clk);
    end
    lead = cfg_rise_time + 50.0 - clk_rise_time;
    stretch = phase_ps / 1000.0 - (lead - clk_step * $floor(lead / clk_step));
    if (stretch < 0.0) begin
      stretch += clk_step;
    end
    cfg_clk_stretch = stretch;
    @(negedge cfg_clk);
    cfg_req <= 1'b1;
    cfg_we <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    note_raise(ACCESS_PLAIN, write, address, data);

    // Watch every cycle and drop the request after the last
    answered = 1'b0;
    at_drop = 1'b0;
    read_data = '0;
    for (int i = 0; i < delay; i++) begin
      @(negedge cfg_clk);
      if (cfg_ack === 1'b1 && !answered) begin
        answered = 1'b1;
        at_drop = i == delay - 1;
        read_data = cfg_rdata;
      end
    end
    cfg_req <= 1'b0;
    note_drop();

    // Check an acknowledge seen up to the drop as the dropped access's own, and wait for it to fall
    if (answered) begin
      if (!write && read_data !== want) begin
        fail($sformatf("%s reads %08h, expected %08h", what, read_data, want));
      end
      wait_ack(1'b0, 64, what);
      if (at_drop) begin
        aborts_at_drop++;
        next_access_kind = ACCESS_AFTER_LATE_ACK;
      end else begin
        aborts_answered++;
      end
    end else begin
      // Raise the next access one cycle on, as a host does that saw cfg_ack low at the first edge after the drop
      aborts_unanswered++;
      @(negedge cfg_clk);
      next_access_kind = ACCESS_AFTER_DROP;
    end
  endtask

  // Wait until a number of clk cycles have passed since the last SOLVE write was raised
  task automatic after_solve(input int cycles);
    if (clk_edges > solve_clk + cycles) begin
      fail($sformatf("script behind the solver: %0d clk cycles since SOLVE, wanted %0d", clk_edges - solve_clk,
                     cycles));
    end
    while (clk_edges < solve_clk + cycles) begin
      @(negedge cfg_clk);
    end
    $display("bench: %0d clk cycles after SOLVE, at sample %0d", clk_edges - solve_clk, sample_now);
  endtask

  // BANK_SELECT as read just after the host took a channel
  logic [31:0] taken_select;

  // Take a channel with a CTRL write that sets HOST_OWN, and read BANK_SELECT as soon as it is acknowledged
  // A least above 0 is the fewest cycles after which the write may be acknowledged.
  task automatic take_channel(input logic [31:0] data, input int least, input logic [31:0] want);
    int latency;
    write_register(CTRL, data);
    latency = int'(request.acknowledged - request.raised);
    $display("bench: CTRL write of %08h acknowledged after %0d cycles, at sample %0d", data, latency, ack_sample);
    if (latency < least) begin
      fail($sformatf("CTRL write of %08h acknowledged after %0d cycles, expected at least %0d", data, latency,
                     least));
    end
    read_register(BANK_SELECT, taken_select);
    if (taken_select !== want) begin
      fail($sformatf("BANK_SELECT reads %08h just after HOST_OWN is set, expected %08h", taken_select, want));
    end
  endtask

  // Load a class by hand into the bank that BANK_SELECT showed as inactive, swap it in at a chosen sample,
  // and read the select and the active set back once the swap has had time to wait for a running job
  task automatic hand_load(input int channel, input int window_class, input int first_word, input int swap_sample,
                           input logic [31:0] want, input int count, input int words_at);
    int bank;
    int active;
    int wrong;
    int first_wrong;
    longint swapped;
    logic [31:0] data;
    logic [31:0] select;
    logic [31:0] wrong_data;

    bank = taken_select[8 * channel + window_class] ? 0 : 1;
    set_window(WEIGHTS + channel, 256 * bank + first_word);
    for (int i = 0; i < count; i++) begin
      write_register(MEM_DATA, script_mem[words_at + i]);
    end
    wait_sample(segment, swap_sample);
    write_register(SWAP, channel | (window_class << 2));
    swapped = clk_edges;
    $display("bench: channel %0d class %0d loaded into bank %0d and swapped at sample %0d", channel, window_class,
             bank, ack_sample);

    while (clk_edges < swapped + SWAP_SETTLE) begin
      @(negedge cfg_clk);
    end
    read_register(BANK_SELECT, select);
    if (select !== want) begin
      fail($sformatf("BANK_SELECT reads %08h after the hand load, expected %08h", select, want));
    end
    active = int'(select[8 * channel + window_class]);
    if (active != bank) begin
      fail($sformatf("channel %0d class %0d: bank %0d is active after SWAP, not the loaded bank %0d", channel,
                     window_class, active, bank));
    end

    // Report the first wrong word and the count, so that a lost set is one mismatch
    wrong = 0;
    set_window(WEIGHTS + channel, 256 * active + first_word);
    for (int i = 0; i < count; i++) begin
      read_register(MEM_DATA, data);
      if (data !== script_mem[words_at + i]) begin
        if (wrong == 0) begin
          first_wrong = i;
          wrong_data = data;
        end
        wrong++;
      end
    end
    if (wrong > 0) begin
      fail($sformatf("channel %0d class %0d: %0d words of bank %0d are not the host's, word %0d reads %08h, not %08h",
                     channel, window_class, wrong, active, first_word + first_wrong, wrong_data,
                     script_mem[words_at + first_wrong]));
    end else begin
      $display("bench: channel %0d class %0d: bank %0d active with the host's %0d words", channel, window_class,
               active, count);
    end
  endtask

  // Window write that must be ignored (0) or land (1)
  task automatic probe(input int select, input int address, input bit lands);
    logic [31:0] old_word;
    logic [31:0] new_word;
    set_window(select, address);
    read_register(MEM_DATA, old_word);
    set_window(select, address);
    write_register(MEM_DATA, ~old_word);
    set_window(select, address);
    read_register(MEM_DATA, new_word);
    if (new_word !== (lands ? ~old_word : old_word)) begin
      fail($sformatf("window write to memory %0d word %0d %s: read %08h before, %08h after", select, address,
                     lands ? "did not land" : "was not ignored", old_word, new_word));
    end
  endtask

  // Known words read over and over until the solver is idle, with STATUS read after every 16 words
  task automatic mem_watch(input int select, input int address, input int count, input int limit,
                           input int words_at);
    int reads;
    int polls;
    int both_busy;
    int i;
    logic [31:0] data;
    logic [31:0] status;

    reads = 0;
    polls = 0;
    both_busy = 0;
    i = 0;
    status = 32'h10;
    set_window(select, address);
    while (status[4] && reads < limit) begin
      read_register(MEM_DATA, data);
      if (data !== script_mem[words_at + i]) begin
        fail($sformatf("memory %0d word %0d reads %08h while the solver runs, expected %08h", select,
                       (address + i) & 511, data, script_mem[words_at + i]));
      end
      reads++;
      i++;
      if (i == count) begin
        i = 0;
        set_window(select, address);
      end
      if (reads % 16 == 0) begin
        read_register(STATUS, status);
        polls++;
        if (status[5:4] == 2'b11) begin
          both_busy++;
        end
      end
    end
    $display("bench: %0d window reads while the solver ran, noise tracker busy at %0d of %0d STATUS reads", reads,
             both_busy, polls);
    if (status[4]) begin
      fail($sformatf("solver still busy after %0d window reads", reads));
    end
    if (both_busy == 0) begin
      fail("the noise tracker was never seen busy while the solver ran");
    end
  endtask

  // History words around the write pointer, judged by when each read was made (live) or by the write that
  // stopped the channel
  task automatic history_check(input int channel, input bit live, input int first_word, input int count,
                               input int words_at);
    int stop_raise;
    int stop_ack;
    int start_word;
    int checked;
    int address;
    int newest;
    int m;
    logic [31:0] data;

    stop_raise = raise_sample;
    stop_ack = ack_sample;
    start_word = ((live ? sample_now : stop_raise) - 7) / 8 - 64;
    checked = 0;
    set_window(channel, start_word & 511);
    for (int i = 0; i < 96; i++) begin
      read_register(MEM_DATA, data);
      address = (start_word + i) & 511;
      if (live) begin
        stop_raise = raise_sample;
        stop_ack = ack_sample;
      end

      // Take the newest word surely written, and skip it if the next lap may have landed
      newest = (stop_raise - 72) / 8;
      m = newest - ((newest - address) & 511);
      if (m >= first_word && m < first_word + count && 8 * (m + 512) + 7 > stop_ack) begin
        checked++;
        if (data !== script_mem[words_at + m - first_word]) begin
          fail($sformatf("history of channel %0d word %0d (address %0d) reads %08h, expected %08h", channel, m,
                         address, data, script_mem[words_at + m - first_word]));
        end
      end
    end
    if (live) begin
      $display("bench: history of channel %0d while it runs: %0d words compared", channel, checked);
    end else begin
      $display("bench: history of channel %0d after it stopped: %0d words compared", channel, checked);
    end
    if (checked < 32) begin
      fail("history check compared too few words");
    end
  endtask

  // Script interpreter
  task automatic run_script();
    int pc;
    int op;
    int count;
    int tries;
    logic [31:0] data;

    pc = 0;
    forever begin
      op = int'(script_mem[pc]);
      case (op)
        OP_END: begin
          return;
        end
        OP_WRITE: begin
          write_register(script_mem[pc + 1][7:0], script_mem[pc + 2]);
          pc += 3;
        end
        OP_READ: begin
          check_register(script_mem[pc + 1][7:0], script_mem[pc + 2], script_mem[pc + 3]);
          pc += 4;
        end
        OP_POLL: begin
          tries = 0;
          do begin
            read_register(script_mem[pc + 1][7:0], data);
            tries++;
          end while ((data & script_mem[pc + 2]) !== script_mem[pc + 3] && tries < int'(script_mem[pc + 4]));
          if ((data & script_mem[pc + 2]) !== script_mem[pc + 3]) begin
            fail($sformatf("register %02h still reads %08h after %0d polls", script_mem[pc + 1][7:0], data, tries));
          end else begin
            $display("bench: register %02h reads %08h after %0d polls, at sample %0d", script_mem[pc + 1][7:0], data,
                     tries, sample_now);
          end
          pc += 5;
        end
        OP_WAIT: begin
          wait_sample(int'(script_mem[pc + 1]), int'(script_mem[pc + 2]));
          pc += 3;
        end
        OP_DEADLINE: begin
          deadline_segment = script_mem[pc + 2] == 0 ? -1 : int'(script_mem[pc + 1]);
          deadline_sample = int'(script_mem[pc + 2]);
          pc += 3;
        end
        OP_MEM_WRITE: begin
          count = int'(script_mem[pc + 3]);
          set_window(int'(script_mem[pc + 1]), int'(script_mem[pc + 2]));
          for (int i = 0; i < count; i++) begin
            write_register(MEM_DATA, script_mem[pc + 4 + i]);
          end
          pc += 4 + count;
        end
        OP_MEM_CHECK: begin
          count = int'(script_mem[pc + 3]);
          set_window(int'(script_mem[pc + 1]), int'(script_mem[pc + 2]));
          for (int i = 0; i < count; i++) begin
            read_register(MEM_DATA, data);
            if (data !== script_mem[pc + 4 + i]) begin
              fail($sformatf("memory %0d word %0d reads %08h, expected %08h", script_mem[pc + 1],
                             (script_mem[pc + 2] + i) & 511, data, script_mem[pc + 4 + i]));
            end
          end
          pc += 4 + count;
        end
        OP_FIGURE: begin
          read_register(script_mem[pc + 1][7:0], data);
          if (script_mem[pc + 2] == 1) begin
            $display("FIGURE solve_cycles %0d", data);
            if (data == 0 || data > 50000) begin
              fail($sformatf("a 128-sample class took %0d cycles from solver start to swap", data));
            end
          end
          pc += 3;
        end
        OP_CLK_RESET: begin
          clk_reset(int'(script_mem[pc + 1]), int'(script_mem[pc + 2]));
          pc += 3;
        end
        OP_CFG_RESET: begin
          cfg_reset(int'(script_mem[pc + 1]), int'(script_mem[pc + 2]), int'(script_mem[pc + 3]),
                    script_mem[pc + 4][7:0], script_mem[pc + 5]);
          pc += 6;
        end
        OP_INDEX: begin
          read_register(SAMPLE_INDEX, data);
          if (int'(data) < raise_sample - 4 || int'(data) > ack_sample + 4) begin
            fail($sformatf("SAMPLE_INDEX reads %0d outside the access, samples %0d to %0d", data, raise_sample,
                           ack_sample));
          end
          pc += 1;
        end
        OP_LOST: begin
          count = int'(script_mem[pc + 1]);
          data = expected(expect_head + 24 + count);
          if (data > 32'hFFFF) begin
            data = 32'hFFFF;
          end
          check_register(LOST + count[7:0], 32'hFFFF_FFFF, data);
          $display("bench: channel %0d lost %0d records", count, data);
          pc += 2;
        end
        OP_PROBE: begin
          probe(int'(script_mem[pc + 1]), int'(script_mem[pc + 2]), script_mem[pc + 3][0]);
          pc += 4;
        end
        OP_HISTORY: begin
          history_check(int'(script_mem[pc + 1]), script_mem[pc + 2][0], int'(script_mem[pc + 3]),
                        int'(script_mem[pc + 4]), pc + 5);
          pc += 5 + int'(script_mem[pc + 4]);
        end
        OP_MEM_WATCH: begin
          mem_watch(int'(script_mem[pc + 1]), int'(script_mem[pc + 2]), int'(script_mem[pc + 3]),
                    int'(script_mem[pc + 4]), pc + 5);
          pc += 5 + int'(script_mem[pc + 3]);
        end
        OP_DRAIN: begin
          drain();
          pc += 1;
        end
        OP_ABORT: begin
          abort_access(script_mem[pc + 1][0], script_mem[pc + 2][7:0], script_mem[pc + 3], script_mem[pc + 4],
                       int'(script_mem[pc + 5]), int'(script_mem[pc + 6]));
          pc += 7;
        end
        OP_AFTER_SOLVE: begin
          after_solve(int'(script_mem[pc + 1]));
          pc += 2;
        end
        OP_TAKE_CHANNEL: begin
          take_channel(script_mem[pc + 1], int'(script_mem[pc + 2]), script_mem[pc + 3]);
          pc += 4;
        end
        OP_HAND_LOAD: begin
          hand_load(int'(script_mem[pc + 1]), int'(script_mem[pc + 2]), int'(script_mem[pc + 3]),
                    int'(script_mem[pc + 4]), script_mem[pc + 5], int'(script_mem[pc + 6]), pc + 7);
          pc += 7 + int'(script_mem[pc + 6]);
        end
        OP_MARK: begin
          if (script_mem[pc + 1] == 2) begin
            $display("FIGURE busy_from_ns %0d", longint'($realtime));
          end else begin
            $display("FIGURE busy_to_ns %0d", longint'($realtime));
          end
          pc += 2;
        end
        default: begin
          fail($sformatf("unknown script operation %0d at word %0d", op, pc));
          return;
        end
      endcase
    end
  endtask

  // Report the register port's latencies, in cfg_clk cycles from the edge after which cfg_req rose
  task automatic report_port();
    $display("bench: %0d register accesses acknowledged after %0d to %0d cycles", rise_count[ACCESS_PLAIN],
             rise_min[ACCESS_PLAIN], rise_max[ACCESS_PLAIN]);
    for (int gap = 0; gap < 2; gap++) begin
      if (fall_count[gap] > 0) begin
        $display("bench: %0d dropped %0d cycles after the acknowledge rose, which fell after %0d to %0d cycles",
                 fall_count[gap], gap, fall_min[gap], fall_max[gap]);
      end
    end
    if (aborts_answered + aborts_at_drop + aborts_unanswered > 0) begin
      $display("bench: %0d requests dropped early: %0d acknowledged before the drop, %0d as it dropped, %0d never",
               aborts_answered + aborts_at_drop + aborts_unanswered, aborts_answered, aborts_at_drop, aborts_unanswered);
      $display("bench: the next access acknowledged after %0d to %0d cycles (%0d), after a late acknowledge %0d to %0d (%0d)",
               rise_min[ACCESS_AFTER_DROP], rise_max[ACCESS_AFTER_DROP], rise_count[ACCESS_AFTER_DROP],
               rise_min[ACCESS_AFTER_LATE_ACK], rise_max[ACCESS_AFTER_LATE_ACK], rise_count[ACCESS_AFTER_LATE_ACK]);
    end
  endtask

  // Main sequence
  int total_samples;
  int case_samples;
  int test_count;

  task automatic clear_port_figures();
    request = '{tracked: 1'b0, raised: -1, dropped: -1, acknowledged: -1, acks: 0, kind: ACCESS_OTHER,
                address: '0, held: 1'b0, host_own: 1'b0};
    previous = request;
    next_access_kind = ACCESS_PLAIN;
    solve_clk = 0;
    aborts_answered = 0;
    aborts_at_drop = 0;
    aborts_unanswered = 0;
    for (int i = 0; i < 4; i++) begin
      rise_count[i] = 0;
      rise_min[i] = 0;
      rise_max[i] = 0;
    end
    for (int i = 0; i < 2; i++) begin
      fall_count[i] = 0;
      fall_min[i] = 0;
      fall_max[i] = 0;
    end
    deadline_segment = -1;
    deadline_sample = 0;
    access_limit = 4000;
  endtask

  // Read a run's case files and give its sample count
  function automatic int load_case(input string name);
    string folder;
    int samples;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < MEMORY_WORDS; i++) begin
      stim_mem[i] = '0;
      script_mem[i] = '0;
      expected_mem[i] = '0;
    end
    $readmemh({folder, "stim.mem"}, stim_mem);
    $readmemh({folder, "script.mem"}, script_mem);
    $readmemh({folder, "expect.mem"}, expected_mem);
    segment_count = int'(stim_mem[0]);
    if (segment_count < 1 || segment_count != int'(expected_mem[0])) begin
      $display("bench: case files of %s are missing or do not agree", name);
      $display("BENCH FAIL");
      $finish;
    end
    samples = 0;
    for (int s = 0; s < segment_count; s++) begin
      samples += stim(stim(1 + s));
    end
    return samples;
  endfunction

  // Reset both domains between two runs of one entry, and read the next run's files during the clk reset
  // The clk reset is held past the cfg_clk reset, as at power-up.
  task automatic restart(input string name);
    @(posedge cfg_clk);
    cfg_rst_n <= 1'b0;
    cfg_reset_edge = cfg_edges;
    cfg_in_reset = 1'b1;
    clk_reset_hold = 40;
    clk_reset_request = 1'b1;
    wait (clk_in_reset);
    case_samples = load_case(name);
    segment = -1;
    clear_port_figures();
    repeat (4) @(posedge cfg_clk);
    cfg_rst_n <= 1'b1;
    cfg_in_reset = 1'b0;
  endtask

  initial begin
    string test_list;
    string test_names [$];
    int first;
    int errors_before;
    int records_before;

    errors = 0;
    records_total = 0;
    cfg_rst_n = 1'b0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    cfg_in_reset = 1'b1;
    cfg_edges = 0;
    cfg_reset_edge = 0;
    cfg_ack_before = 1'b0;
    cfg_req_before = 1'b0;
    clear_port_figures();
    was_stalled = 1'b0;
    latency_done = 1'b0;
    for (int c = 0; c < 4; c++) begin
      record_index[c] = 0;
      records_seen[c] = 0;
      detect_index[c] = 0;
    end

    // Split the entry into its runs
    if (!$value$plusargs("test=%s", test_list)) begin
      test_list = "workload";
    end
    first = 0;
    for (int i = 0; i <= test_list.len(); i++) begin
      if (i == test_list.len() || test_list[i] == ",") begin
        test_names.push_back(test_list.substr(first, i - 1));
        first = i + 1;
      end
    end
    test_count = test_names.size();
    total_samples = 0;
    foreach (test_names[t]) begin
      total_samples += load_case(test_names[t]);
    end
    case_samples = load_case(test_names[0]);

    for (int t = 0; t < test_count; t++) begin
      test_name = test_names[t];
      errors_before = errors;
      records_before = records_total;
      if (t > 0) begin
        restart(test_name);
      end else begin
        // Release the cfg_clk reset; the clk reset is released by the clk process
        repeat (4) @(posedge cfg_clk);
        cfg_rst_n <= 1'b1;
        cfg_in_reset = 1'b0;
      end
      $display("bench: test %s, %0d segments, %0d samples, clk period %0.3f ns", test_name, segment_count,
               case_samples, period_ns);
      wait (sampling);
      repeat (2) @(posedge cfg_clk);

      run_script();

      // Final counts
      drain();
      report_port();
      if (errors == errors_before) begin
        $display("bench: %s passed, %0d records compared", test_name, records_total - records_before);
      end else begin
        $display("bench: %s failed with %0d mismatches", test_name, errors - errors_before);
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #1;
    wait (total_samples > 0);
    #((total_samples + 150000 * test_count) * period_ns);
    $display("bench: watchdog expired at segment %0d sample %0d", segment, sample_now);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
