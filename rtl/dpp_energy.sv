// Energy engine
module dpp_energy
  import dpp_pkg::*;
#(
  parameter int LANES = 2,
  parameter int CHANNEL = 0
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       channel_clear,
  input  logic [HIST_INDEX_BITS-1:0] hist_wptr,
  input  logic                       job_valid,
  output logic                       job_ready,
  input  logic [HIST_INDEX_BITS-1:0] job_first,
  input  logic [2:0]                 job_class,
  input  logic                       job_pileup,
  input  logic                       job_overrange,
  input  logic                       job_veto,
  input  logic [1:0]                 job_source,
  input  logic [TIME_BITS-1:0]       job_time,
  output logic                       hist_en,
  output logic [8:0]                 hist_addr,
  input  logic [31:0]                hist_rdata,
  output logic                       wgt_en,
  output logic [8:0]                 wgt_addr,
  input  logic [31:0]                wgt_rdata,
  input  logic                       swap_valid,
  input  logic [2:0]                 swap_class,
  output logic [7:0]                 bank_select,
  output logic [7:0]                 bank_loaded,
  output logic                       busy,
  output logic                       swap_waiting,
  output logic                       result_valid,
  input  logic                       result_ready,
  output logic [63:0]                result_data,
  output logic                       lost
);

  // One lane takes two cycles for each history word. The accumulator holds
  // 128 products of -32768 by -32768.
  localparam int WORD_CYCLES = 2 / LANES;
  localparam int ACC_BITS = 39;
  localparam int STALE_LIMIT = 960;

  // Accept a job when idle
  logic                       job_active;
  logic                       job_start;
  logic [HIST_INDEX_BITS-1:0] first;
  logic [2:0]                 class_index;
  logic                       pileup;
  logic                       overrange;
  logic                       vetoed;
  logic [1:0]                 source;
  logic [TIME_BITS-1:0]       peak_time;
  logic                       accept;

  assign job_ready = ~job_active & ~result_valid;
  assign accept = job_valid & job_ready;

  always_ff @(posedge clk) begin
    if (accept) begin
      first <= job_first;
      class_index <= job_class;
      pileup <= job_pileup;
      overrange <= job_overrange;
      vetoed <= job_veto;
      source <= job_source;
      peak_time <= job_time;
    end
  end

  // Drop a job whose window the ring has overwritten
  logic [HIST_INDEX_BITS-1:0] window_age;
  logic                       stale;
  logic                       finish;

  assign window_age = hist_wptr - first;
  assign stale = ~pileup & (window_age > HIST_INDEX_BITS'(STALE_LIMIT));

  always_ff @(posedge clk) begin
    if (rst | channel_clear) begin
      job_active <= 1'b0;
      job_start <= 1'b0;
      lost <= 1'b0;
    end else begin
      job_start <= accept;
      lost <= job_start & stale;
      if (accept) begin
        job_active <= 1'b1;
      end else if ((job_start & stale) | finish) begin
        job_active <= 1'b0;
      end
    end
  end

  // Swap banks between jobs of a class
  logic [7:0] running_class;
  logic [7:0] swap_request;
  logic [7:0] swap_pending;
  logic [7:0] swap_apply;

  always_comb begin
    for (int q = 0; q < CLASSES; q++) begin
      running_class[q] = job_active & ~pileup & (class_index == 3'(q));
      swap_request[q] = swap_valid & (swap_class == 3'(q));
    end
  end

  assign swap_apply = (swap_request | swap_pending) & ~running_class;

  always_ff @(posedge clk) begin
    if (rst) begin
      swap_pending <= 8'h00;
      bank_select <= 8'h00;
      bank_loaded <= 8'h00;
    end else begin
      swap_pending <= (swap_pending | swap_request) & running_class;
      bank_select <= bank_select ^ swap_apply;
      bank_loaded <= bank_loaded | swap_apply;
    end
  end

  // A swap waits for a running job of its class; the register file holds the
  // acknowledge of a HOST_OWN write until none waits
  assign swap_waiting = |swap_pending;

  // Fix the bank and the weighting at job start
  logic bank;
  logic unweighted;
  logic reading;

  always_ff @(posedge clk) begin
    if (job_start) begin
      bank <= ~pileup & bank_select[class_index];
      unweighted <= ~pileup & ~bank_loaded[class_index];
    end
  end

  assign reading = ~pileup & ~unweighted;

  // Fetch the first history word, then start the word stream at step 3
  logic [2:1] lead;
  logic       prefetch;

  always_ff @(posedge clk) begin
    if (rst | channel_clear) begin
      lead <= 2'b00;
    end else begin
      lead <= {lead[1], job_start & ~stale};
    end
  end

  assign prefetch = (WORD_CYCLES == 2) ? lead[1] : lead[2];

  // Fetch stream, one cycle for each step of the lanes
  logic [7:0] fetch_remaining;
  logic       fetch_first;
  logic       fetch_phase;
  logic       fetch_active;
  logic       fetch_word;
  logic       fetch_last;

  assign fetch_active = fetch_remaining != 8'd0;
  assign fetch_word = fetch_active & ~fetch_phase;
  assign fetch_last = (fetch_remaining == 8'd1) | (lead[2] & pileup);

  always_ff @(posedge clk) begin
    if (rst | channel_clear) begin
      fetch_remaining <= 8'd0;
      fetch_first <= 1'b0;
      fetch_phase <= 1'b0;
    end else if (lead[2] & ~pileup) begin
      fetch_remaining <= 8'(class_length(int'(class_index)) / LANES);
      fetch_first <= 1'b1;
      fetch_phase <= 1'b0;
    end else if (fetch_active) begin
      fetch_remaining <= fetch_remaining - 8'd1;
      fetch_first <= 1'b0;
      fetch_phase <= (WORD_CYCLES == 2) & ~fetch_phase;
    end
  end

  // Read history words from the window's first word, weight words from the
  // class's offset in its bank
  assign hist_en = reading & (prefetch | fetch_word);
  assign wgt_en = reading & fetch_word;

  always_ff @(posedge clk) begin
    if (job_start) begin
      hist_addr <= first[9:1];
    end else if (hist_en) begin
      hist_addr <= hist_addr + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      wgt_addr <= {bank_select[class_index], 8'(class_offset(int'(class_index)))};
    end else if (wgt_en) begin
      wgt_addr <= wgt_addr + 9'd1;
    end
  end

  // Step markers, delayed along with the data
  // Index d of a marker is d cycles after its fetch step. Read data arrives
  // at 2, products at 4, and the accumulator is final at 5.
  logic [2:1] marker_valid;
  logic [4:1] marker_first;
  logic [5:1] marker_last;

  always_ff @(posedge clk) begin
    if (rst | channel_clear) begin
      marker_valid <= '0;
      marker_first <= '0;
      marker_last <= '0;
    end else begin
      marker_valid <= {marker_valid[1], fetch_active};
      marker_first <= {marker_first[3:1], fetch_first & fetch_active};
      marker_last <= {marker_last[4:1], fetch_last};
    end
  end

  assign finish = marker_last[5];

  // Hold the previous history word
  logic [31:0] hist_previous;
  logic        odd;

  assign odd = first[0];

  if (LANES == 2) begin : g_previous_pair
    always_ff @(posedge clk) begin
      hist_previous <= hist_rdata;
    end
  end else begin : g_previous_single
    // With one lane a word stays two cycles in the capture register, so
    // the previous word moves on only when the next read lands.
    logic hist_issued;

    always_ff @(posedge clk) begin
      if (rst) begin
        hist_issued <= 1'b0;
      end else begin
        hist_issued <= hist_en;
      end
    end

    always_ff @(posedge clk) begin
      if (hist_issued) begin
        hist_previous <= hist_rdata;
      end
    end
  end

  // Align the window's samples with the weight pairs
  // An odd window start takes the upper half of the previous word and the
  // lower half of the current one.
  logic [15:0] sample_even;
  logic [15:0] sample_odd;
  logic [15:0] lane_sample [LANES];
  logic [15:0] lane_weight [LANES];

  assign sample_even = odd ? hist_previous[31:16] : hist_previous[15:0];
  assign sample_odd = odd ? hist_rdata[15:0] : hist_previous[31:16];

  if (LANES == 2) begin : g_pair
    assign lane_sample[0] = sample_even;
    assign lane_sample[1] = sample_odd;
    assign lane_weight[0] = wgt_rdata[15:0];
    assign lane_weight[1] = wgt_rdata[31:16];
  end else begin : g_single
    logic [2:1] marker_phase;

    always_ff @(posedge clk) begin
      if (rst | channel_clear) begin
        marker_phase <= '0;
      end else begin
        marker_phase <= {marker_phase[1], fetch_phase};
      end
    end

    assign lane_sample[0] = marker_phase[2] ? sample_odd : sample_even;
    assign lane_weight[0] = marker_phase[2] ? wgt_rdata[31:16] : wgt_rdata[15:0];
  end

  // Multiply lanes
  logic [ACC_BITS-1:0] product_sum [LANES];
  logic [ACC_BITS-1:0] product_carry [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    dpp_energy_lane #(.WIDTH(ACC_BITS)) u_lane (
      .clk           (clk),
      .sample        (lane_sample[l]),
      .weight        (lane_weight[l]),
      .operand_valid (marker_valid[2]),
      .product_sum   (product_sum[l]),
      .product_carry (product_carry[l])
    );
  end

  // Accumulate the lanes' products
  // Every product word after the first adds one carry-save level ahead of
  // the single carry-propagate adder.
  logic [ACC_BITS-1:0] acc;
  logic [ACC_BITS-1:0] merge_sum [2*LANES];
  logic [ACC_BITS-1:0] merge_carry [2*LANES];

  always_comb begin
    merge_sum[0] = marker_first[4] ? '0 : acc;
    merge_carry[0] = product_sum[0];
    for (int k = 1; k < 2 * LANES; k++) begin
      logic [ACC_BITS-1:0] addend;
      addend = (k % 2 == 1) ? product_carry[k / 2] : product_sum[k / 2];
      merge_sum[k] = merge_sum[k - 1] ^ merge_carry[k - 1] ^ addend;
      merge_carry[k] = ((merge_sum[k - 1] & merge_carry[k - 1]) | (merge_sum[k - 1] & addend) | (merge_carry[k - 1] & addend)) << 1;
    end
  end

  always_ff @(posedge clk) begin
    acc <= merge_sum[2 * LANES - 1] + merge_carry[2 * LANES - 1];
  end

  // Scale and saturate the energy
  // The sum lies between -128 * 32767 * 32768 and 128 * 32768 * 32768, so
  // only the top of the range can overflow 24 bits.
  logic                       overflow;
  logic [REC_ENERGY_BITS-1:0] energy;

  assign overflow = acc[ACC_BITS-1] != acc[ACC_BITS-2];

  always_ff @(posedge clk) begin
    if (!reading) begin
      energy <= '0;
    end else if (overflow) begin
      energy <= {1'b0, {(REC_ENERGY_BITS-1){1'b1}}};
    end else begin
      energy <= acc[ACC_BITS-2:14];
    end
  end

  // Hold the result until the merge takes it
  always_ff @(posedge clk) begin
    if (rst | channel_clear) begin
      result_valid <= 1'b0;
    end else if (finish) begin
      result_valid <= 1'b1;
    end else if (result_ready) begin
      result_valid <= 1'b0;
    end
  end

  always_comb begin
    result_data = '0;
    result_data[REC_CHANNEL_LSB +: 2] = 2'(CHANNEL);
    result_data[REC_CLASS_LSB +: 3] = class_index;
    result_data[REC_BANK_BIT] = bank;
    result_data[REC_PILEUP_BIT] = pileup;
    result_data[REC_UNWEIGHTED_BIT] = unweighted;
    result_data[REC_OVERRANGE_BIT] = overrange;
    result_data[REC_VETO_BIT] = vetoed;
    result_data[REC_SOURCE_LSB +: 2] = source;
    result_data[REC_TIME_LSB +: TIME_BITS] = peak_time;
    result_data[REC_ENERGY_LSB +: REC_ENERGY_BITS] = energy;
  end

  // Keep the clock running while anything is left to do
  assign busy = job_active | result_valid | lost | (|swap_pending);

endmodule
