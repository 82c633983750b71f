// Noise tracker
module dpp_noise_tracker
  import dpp_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       enable,
  input  logic [3:0]                 average_shift,
  input  logic [3:0]                 min_records,
  // Only the low twelve bits of the index set the schedule
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TIME_BITS-1:0]       sample_index,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]                 channel_clear,
  input  logic [3:0]                 channel_run,
  input  logic [15:0]                settle_length,
  input  logic                       solver_auto,
  input  logic [3:0]                 host_own,
  input  logic [3:0]                 trig,
  // The start deadline keeps every read ahead of the write pointer
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [HIST_INDEX_BITS-1:0] hist_wptr [4],
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]                 hist_we,
  input  logic [31:0]                hist_wdata [4],
  output logic [3:0]                 hist_en,
  output logic [8:0]                 hist_addr [4],
  input  logic [31:0]                hist_rdata [4],
  output logic                       acor_en,
  output logic                       acor_we,
  output logic [8:0]                 acor_addr,
  output logic [31:0]                acor_wdata,
  input  logic [31:0]                acor_rdata,
  input  logic [3:0]                 solver_hold,
  input  logic [3:0]                 solver_start,
  output logic [3:0]                 band_ready,
  output logic [31:0]                band_counts [4],
  output logic                       busy
);

  // Phases of the trigger stream
  // trig shows the sample six cycles older than sample_index, so each phase
  // is the sample phase within a 1,024-sample period plus six.
  localparam logic [9:0] DECIDE_PHASE = 10'd134;
  localparam logic [9:0] OVERLAP_PHASE = 10'd902;
  localparam logic [9:0] DEADLINE_PHASE = 10'd390;

  // Record schedule, steps of a 320-cycle lag pair
  localparam logic [8:0] LAST_STEP = 9'd319;
  localparam logic [8:0] LAST_HISTORY_READ = 9'd258;
  localparam logic [8:0] FIRST_OPERAND_LOAD = 9'd5;
  localparam logic [8:0] LAST_OPERAND_LOAD = 9'd260;
  localparam logic [8:0] FIRST_ADD = 9'd7;
  localparam logic [8:0] FIRST_SCALE_SHIFT = 9'd263;
  localparam logic [8:0] LAST_SCALE_SHIFT = 9'd276;
  localparam logic [8:0] SUBTRACT_READ = 9'd274;
  localparam logic [8:0] SUBTRACT_LOAD = 9'd276;
  localparam logic [8:0] SUBTRACT_ADD = 9'd277;
  localparam logic [8:0] FIRST_AVERAGE_SHIFT = 9'd279;
  localparam logic [8:0] RESTORE_READ = 9'd306;
  localparam logic [8:0] RESTORE_LOAD = 9'd308;
  localparam logic [8:0] WRITE_STEP = 9'd318;

  // Start value of each lag sum
  // The product rows carry 0x2_AAAA_0000 in place of their sign bits, so each
  // lag starts at minus 128 times that offset, modulo 2^39.
  localparam logic [38:0] ACCUMULATOR_START = 39'h2A_AB00_0000;

  // Decode the sample phase
  logic decide_cycle;
  logic overlap_cycle;
  logic deadline_cycle;
  logic start_slot;

  assign decide_cycle = sample_index[9:0] == DECIDE_PHASE;
  assign overlap_cycle = sample_index[9:0] == OVERLAP_PHASE;
  assign deadline_cycle = sample_index[9:0] == DEADLINE_PHASE;

  // Start records only when sample_index is 7 mod 8
  // The front end's history write then always falls on step 5 mod 8 of the
  // record. Records become pending at phase 135, such a cycle, and a tracker
  // busy then frees itself at phase 648, after the deadline.
  assign start_slot = sample_index[2:0] == 3'd7;

  // Settle time in decision periods
  // Counting the first decision after k0 as decision 0, the first window
  // that starts SETTLE samples after k0 is decision SETTLE[15:10] + 2, or
  // one later when SETTLE[9:0] exceeds 896.
  logic       settle_tail;
  logic [6:0] settle_periods;

  assign settle_tail = (settle_length[9:7] == 3'b111) && (settle_length[6:0] != 7'd0);
  assign settle_periods = {1'b0, settle_length[15:10]} + 7'd2 + {6'd0, settle_tail};

  // Track detections in the current and next record windows
  logic [3:0] dirty_current;
  logic [3:0] dirty_next;
  logic [6:0] settle_left [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      dirty_current <= '0;
      dirty_next <= '0;
      for (int c = 0; c < 4; c++) begin
        settle_left[c] <= '0;
      end
    end else begin
      if (overlap_cycle) begin
        dirty_next <= trig;
      end else begin
        dirty_next <= dirty_next | trig;
      end

      if (decide_cycle) begin
        dirty_current <= dirty_next | trig;
      end else begin
        dirty_current <= dirty_current | trig;
      end

      for (int c = 0; c < 4; c++) begin
        if (channel_clear[c]) begin
          settle_left[c] <= settle_periods;
        end else if (decide_cycle && (settle_left[c] != 7'd0)) begin
          settle_left[c] <= settle_left[c] - 7'd1;
        end
      end
    end
  end

  // Sum each channel's history words as the front end writes them
  // Word m is written when sample_index is 8m + 13, so a record's first word
  // comes at phase 13 and its last at phase 5. The finished sum is kept
  // until the next record's sum replaces it, past the start deadline.
  localparam logic [9:0] FIRST_WORD_PHASE = 10'd13;

  logic        first_word;
  logic [16:0] word_sum [4];
  logic [23:0] sum_base [4];
  logic [23:0] record_sum [4];
  logic [15:0] channel_mean [4];

  assign first_word = sample_index[9:0] == FIRST_WORD_PHASE;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      word_sum[c] = {hist_wdata[c][15], hist_wdata[c][15:0]} + {hist_wdata[c][31], hist_wdata[c][31:16]};
      sum_base[c] = first_word ? 24'd0 : record_sum[c];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (hist_we[c]) begin
        record_sum[c] <= sum_base[c] + {{7{word_sum[c][16]}}, word_sum[c]};
      end
      if (first_word) begin
        channel_mean[c] <= record_sum[c][23:8];
      end
    end
  end

  // Record counters
  // Bands fill in turn, so each of a channel's eight record counts is
  // band_rounds, or one more below band_pointer, up to 15. new_records counts
  // records since the solver last started the channel, and the least of its
  // eight new-record counts is new_records / 8 for the same reason.
  logic [2:0] band_pointer [4];
  logic [3:0] band_rounds [4];
  logic [6:0] new_records [4];
  logic [3:0] records_ready;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      records_ready[c] = new_records[c][6:3] >= min_records;
    end
  end

  // Qualify channels
  logic [3:0] waiting;
  logic [3:0] eligible;
  logic [3:0] clean;

  assign waiting = records_ready & {4{solver_auto}} & ~host_own;
  assign eligible = channel_run & ~solver_hold & ~waiting & {4{enable}};

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      clean[c] = ~dirty_current[c] & (settle_left[c] == 7'd0);
    end
  end

  // Pick the next record round robin
  logic [3:0] pending;
  logic [3:0] candidates;
  logic       start;
  logic [1:0] start_channel;
  logic [3:0] started;
  logic [1:0] last_channel;

  assign candidates = pending & eligible;
  assign start = ~busy & start_slot & (|candidates);

  always_comb begin
    start_channel = last_channel;
    for (int i = 4; i >= 1; i--) begin
      if (candidates[last_channel + 2'(i)]) begin
        start_channel = last_channel + 2'(i);
      end
    end
  end

  always_comb begin
    started = '0;
    started[start_channel] = start;
  end

  // Hold one pending record per channel
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else if (decide_cycle) begin
      pending <= clean & eligible;
    end else begin
      pending <= candidates & ~started & ~{4{deadline_cycle}};
    end
  end

  // Step through the record
  logic [1:0]  channel;
  logic [1:0]  ring_quarter;
  logic [15:0] mean;
  logic [2:0]  pair;
  logic [8:0]  step;
  logic        record_end;

  assign record_end = busy && (pair == 3'd7) && (step == LAST_STEP);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      channel <= '0;
      last_channel <= 2'd3;
      ring_quarter <= '0;
      mean <= '0;
      pair <= '0;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      channel <= start_channel;
      last_channel <= start_channel;
      // Record r sits at word 128 (r mod 4) of the ring, and sample_index
      // lies between 1,024 (r + 1) + 135 and 1,024 (r + 1) + 390 here.
      ring_quarter <= sample_index[11:10] - 2'd1;
      mean <= channel_mean[start_channel];
      pair <= '0;
      step <= '0;
    end else if (busy) begin
      if (step == LAST_STEP) begin
        step <= '0;
        pair <= pair + 3'd1;
        if (pair == 3'd7) begin
          busy <= 1'b0;
        end
      end else begin
        step <= step + 9'd1;
      end
    end
  end

  // Count records per band
  // A record that ends as the solver starts its channel counts after the
  // clear.
  logic [6:0] new_base [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      new_base[c] = solver_start[c] ? 7'd0 : new_records[c];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < 4; c++) begin
        band_pointer[c] <= '0;
        band_rounds[c] <= '0;
        new_records[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (record_end && (channel == 2'(c))) begin
          band_pointer[c] <= band_pointer[c] + 3'd1;
          if ((band_pointer[c] == 3'd7) && (band_rounds[c] != 4'd15)) begin
            band_rounds[c] <= band_rounds[c] + 4'd1;
          end
        end

        if (record_end && (channel == 2'(c)) && (new_base[c] != 7'd127)) begin
          new_records[c] <= new_base[c] + 7'd1;
        end else begin
          new_records[c] <= new_base[c];
        end
      end
    end
  end

  // Expand the record counts of every band
  logic [3:0] rounds_next [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      rounds_next[c] = band_rounds[c] + {3'd0, band_rounds[c] != 4'd15};
      for (int j = 0; j < 8; j++) begin
        if (3'(j) < band_pointer[c]) begin
          band_counts[c][4*j +: 4] = rounds_next[c];
        end else begin
          band_counts[c][4*j +: 4] = band_rounds[c];
        end
      end
    end
  end

  // Hide the channel in progress from the solver
  // band_ready is all the solver sees of the tracker, and it takes no channel
  // whose record is in progress. The drop rule uses records_ready.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      band_ready[c] = records_ready[c] & ~(busy && (channel == 2'(c)));
    end
  end

  // Current band and its state
  logic [2:0] band;
  logic       first_record;
  logic [3:0] shift_amount;

  assign band = band_pointer[channel];
  assign first_record = band_rounds[channel] == 4'd0;
  assign shift_amount = first_record ? 4'd0 : average_shift;

  // Read history
  // Word m of the record feeds the first operand and word L/2 + m the second,
  // reads on steps 3 and 2 mod 4 where the front end never writes.
  logic       history_read;
  logic [6:0] word_index;
  logic [6:0] history_word;

  assign history_read = step[1] && (step <= LAST_HISTORY_READ);
  assign word_index = step[8:2];
  assign history_word = step[0] ? word_index : ({1'b0, band, pair} + word_index);

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      hist_en[c] = history_read && (channel == 2'(c));
      hist_addr[c] = {ring_quarter, history_word};
    end
  end

  // Load multiplier operands less the record mean
  // Each operand holds one history sample for two products, so lags L and
  // L + 1 alternate. The upper half of each word waits in a hold register
  // because the capture register is valid only two cycles after the read.
  // One operand loads per step, so both share the mean subtractor.
  logic [31:0] capture;
  logic        operand_window;
  logic [15:0] hold_x;
  logic [15:0] hold_y;
  logic [15:0] operand_source;
  logic [16:0] operand_next;
  logic [16:0] operand_x;
  logic [16:0] operand_y;
  logic        product_valid;

  assign capture = hist_rdata[channel];
  assign operand_window = (step >= FIRST_OPERAND_LOAD) && (step <= LAST_OPERAND_LOAD);

  always_comb begin
    if (!step[1]) begin
      operand_source = capture[15:0];
    end else if (step[0]) begin
      operand_source = hold_x;
    end else begin
      operand_source = hold_y;
    end
  end

  assign operand_next = {operand_source[15], operand_source} - {mean[15], mean};

  always_ff @(posedge clk) begin
    if (rst || !operand_window) begin
      operand_x <= '0;
    end else if (step[0]) begin
      operand_x <= operand_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_window;
    end
  end

  always_ff @(posedge clk) begin
    if (step[1:0] == 2'd1) begin
      hold_x <= capture[31:16];
    end
    if (step[1:0] == 2'd0) begin
      hold_y <= capture[31:16];
    end
    if (!step[0]) begin
      operand_y <= operand_next;
    end
  end

  // Form radix-4 Booth rows
  // Each row replaces its sign bit by the inverted bit, which adds 2^17 per
  // row; ACCUMULATOR_START removes the sum of these offsets.
  logic [18:0] booth_bits;
  logic [17:0] multiplicand;
  logic [17:0] multiplicand_double;
  logic [8:0]  digit_one;
  logic [8:0]  digit_two;
  logic [8:0]  digit_negative;
  logic [17:0] partial [9];
  logic [33:0] rows [9];
  logic [33:0] negative_row;

  assign booth_bits = {operand_y[16], operand_y, 1'b0};
  assign multiplicand = {operand_x[16], operand_x};
  assign multiplicand_double = {operand_x, 1'b0};

  always_comb begin
    negative_row = '0;
    for (int k = 0; k < 9; k++) begin
      digit_one[k] = booth_bits[2*k+1] ^ booth_bits[2*k];
      digit_two[k] = (booth_bits[2*k+2] & ~booth_bits[2*k+1] & ~booth_bits[2*k]) | (~booth_bits[2*k+2] & booth_bits[2*k+1] & booth_bits[2*k]);
      digit_negative[k] = booth_bits[2*k+2] & product_valid;
      partial[k] = (({18{digit_one[k]}} & multiplicand) | ({18{digit_two[k]}} & multiplicand_double)) ^ {18{digit_negative[k]}};
      rows[k] = {16'd0, ~partial[k][17] & product_valid, partial[k][16:0]} << (2 * k);
      negative_row[2*k] = digit_negative[k];
    end
  end

  // Compress ten rows to two
  // Every row is non-negative and the rows sum below 2^34, so no carry
  // leaves bit 33.
  function automatic logic [33:0] majority(input logic [33:0] a, input logic [33:0] b, input logic [33:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  logic [33:0] sum_a;
  logic [33:0] carry_a;
  logic [33:0] sum_b;
  logic [33:0] carry_b;
  logic [33:0] sum_c;
  logic [33:0] carry_c;
  logic [33:0] sum_d;
  logic [33:0] carry_d;
  logic [33:0] sum_e;
  logic [33:0] carry_e;
  logic [33:0] sum_f;
  logic [33:0] carry_f;
  logic [33:0] sum_g;
  logic [33:0] carry_g;
  logic [33:0] sum_h;
  logic [33:0] carry_h;

  always_comb begin
    sum_a = rows[0] ^ rows[1] ^ rows[2];
    carry_a = majority(rows[0], rows[1], rows[2]) << 1;
    sum_b = rows[3] ^ rows[4] ^ rows[5];
    carry_b = majority(rows[3], rows[4], rows[5]) << 1;
    sum_c = rows[6] ^ rows[7] ^ rows[8];
    carry_c = majority(rows[6], rows[7], rows[8]) << 1;
    sum_d = sum_a ^ carry_a ^ sum_b;
    carry_d = majority(sum_a, carry_a, sum_b) << 1;
    sum_e = carry_b ^ sum_c ^ carry_c;
    carry_e = majority(carry_b, sum_c, carry_c) << 1;
    sum_f = sum_d ^ carry_d ^ sum_e;
    carry_f = majority(sum_d, carry_d, sum_e) << 1;
    sum_g = sum_f ^ carry_f ^ carry_e;
    carry_g = majority(sum_f, carry_f, carry_e) << 1;
    sum_h = sum_g ^ carry_g ^ negative_row;
    carry_h = majority(sum_g, carry_g, negative_row) << 1;
  end

  // Inject the stored lag for averaging
  // Steps 276 and 277 load the inverted word for u - A, steps 308 and 309
  // the word itself. The rows are zero on these steps. A band's first record
  // uses zero.
  logic        invert;
  logic        inject;
  logic [31:0] injected;
  logic [33:0] row_sum;
  logic [33:0] row_carry;
  logic        row_negative;

  assign invert = (step == SUBTRACT_LOAD) || (step == SUBTRACT_LOAD + 9'd1);
  assign inject = invert || (step == RESTORE_LOAD) || (step == RESTORE_LOAD + 9'd1);
  assign injected = (acor_rdata & {32{inject && !first_record}}) ^ {32{invert}};

  always_ff @(posedge clk) begin
    row_sum <= sum_h | {{2{injected[31]}}, injected};
    row_carry <= carry_h;
    row_negative <= injected[31];
  end

  // Accumulate two lags in turn
  // The pair rotates every cycle, so the front register holds lag L on odd
  // steps and lag L + 1 on even steps. Zero rows leave both lags unchanged.
  // With the mean taken out, |S| stays below 1.84e11 for any history, so 39
  // bits hold it and u = S >>> 7 stays inside 32 bits, where sat32 changes
  // nothing. The average lies between A and u and needs no saturation either.
  logic        first_add;
  logic        shift;
  logic        carry_in;
  logic [38:0] addend;
  logic [38:0] accumulator_sum;
  logic [38:0] accumulator_front;
  logic [38:0] accumulator_back;

  // Decode the next step's adder controls a cycle early
  // Steps advance by one inside a pair, so each control is decoded on the
  // step before it acts and registered, off the path into the adder.
  logic first_add_next;
  logic scale_shift_next;
  logic average_shift_next;
  logic carry_in_next;

  assign first_add_next = (step == FIRST_ADD - 9'd1) || (step == FIRST_ADD);
  assign scale_shift_next = (step >= FIRST_SCALE_SHIFT - 9'd1) && (step < LAST_SCALE_SHIFT);
  assign average_shift_next = (step >= FIRST_AVERAGE_SHIFT - 9'd1) && (step < FIRST_AVERAGE_SHIFT - 9'd1 + {4'd0, shift_amount, 1'b0});
  assign carry_in_next = (step == SUBTRACT_ADD - 9'd1) || (step == SUBTRACT_ADD);

  always_ff @(posedge clk) begin
    if (rst) begin
      first_add <= 1'b0;
      shift <= 1'b0;
      carry_in <= 1'b0;
    end else begin
      first_add <= first_add_next;
      shift <= scale_shift_next || average_shift_next;
      carry_in <= carry_in_next;
    end
  end

  always_comb begin
    if (first_add) begin
      addend = ACCUMULATOR_START;
    end else if (shift) begin
      addend = {accumulator_front[38], accumulator_front[38:1]};
    end else begin
      addend = accumulator_front;
    end
  end

  assign accumulator_sum = addend + {{5{row_negative}}, row_sum} + {5'd0, row_carry} + {38'd0, carry_in};

  always_ff @(posedge clk) begin
    accumulator_back <= accumulator_sum;
    accumulator_front <= accumulator_back;
  end

  // Read and write the autocorrelation memory
  logic acor_read;
  logic acor_write;

  assign acor_read = (step == SUBTRACT_READ) || (step == SUBTRACT_READ + 9'd1) || (step == RESTORE_READ) || (step == RESTORE_READ + 9'd1);
  assign acor_write = (step == WRITE_STEP) || (step == LAST_STEP);

  assign acor_en = acor_read || acor_write;
  assign acor_we = acor_write;
  assign acor_addr = {channel, band, pair, step[0]};
  assign acor_wdata = accumulator_back[31:0];

endmodule
