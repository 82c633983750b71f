// Channel front end
module dpp_front_end
  import dpp_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic [SAMPLE_BITS-1:0]     adc_sample,
  input  logic                       adc_overrange,
  input  logic [TIME_BITS-1:0]       sample_index,
  input  logic                       channel_clear,
  input  logic                       channel_run,
  input  logic [3:0]                 pole_shift1,
  input  logic [3:0]                 pole_shift2,
  input  logic [3:0]                 base_shift,
  input  logic [3:0]                 var_shift,
  input  logic [2:0]                 detect_enable,
  input  logic [5:0]                 mult0,
  input  logic [5:0]                 mult1,
  input  logic [5:0]                 mult2,
  input  logic [15:0]                settle_length,
  input  logic [15:0]                freeze_limit,
  output logic                       trig,
  output logic                       pulse_arm,
  output logic                       pulse_valid,
  output logic [TIME_BITS-1:0]       pulse_peak,
  output logic [TIME_BITS-1:0]       pulse_start,
  output logic [1:0]                 pulse_source,
  output logic                       pulse_overrange,
  output logic                       hist_we,
  output logic [8:0]                 hist_waddr,
  output logic [31:0]                hist_wdata,
  output logic [HIST_INDEX_BITS-1:0] hist_wptr
);

  // Clear every state register behind the input registers at channel start
  logic clear;

  assign clear = rst | channel_clear;

  // Stage 1: register the pins
  logic [SAMPLE_BITS-1:0] sample_in;
  logic                   overrange_in;

  always_ff @(posedge clk) begin
    sample_in <= adc_sample;
    overrange_in <= adc_overrange;
  end

  // Stage 2: form the difference and the decay terms
  // Each decay term is at most half of x[k-1], so their sum fits 14 bits.
  logic [SAMPLE_BITS-1:0]      sample_last;
  logic [SAMPLE_BITS-1:0]      decay1;
  logic [SAMPLE_BITS-1:0]      decay2;
  logic signed [SAMPLE_BITS:0] difference;
  logic [SAMPLE_BITS-1:0]      decay;

  assign decay1 = (pole_shift1 == 4'd0) ? '0 : sample_last >> pole_shift1;
  assign decay2 = (pole_shift2 == 4'd0) ? '0 : sample_last >> pole_shift2;

  always_ff @(posedge clk) begin
    if (clear) begin
      sample_last <= '0;
      difference <= '0;
      decay <= '0;
    end else begin
      sample_last <= sample_in;
      difference <= {1'b0, sample_in} - {1'b0, sample_last};
      decay <= decay1 + decay2;
    end
  end

  // Stage 3: remove the pole
  // The decay terms together never exceed x[k-1], so p stays within
  // +-16,383 and the 16-bit saturation never acts. The filters therefore
  // carry p in 15 bits, v1 in 17 bits and v2 in 21 bits.
  logic signed [14:0] pole;

  always_ff @(posedge clk) begin
    if (clear) begin
      pole <= '0;
    end else begin
      pole <= difference + 15'(decay);
    end
  end

  // Stage 4: sum the four-sample boxcar
  logic signed [14:0] pole_delay1;
  logic signed [14:0] pole_delay2;
  logic signed [14:0] pole_delay3;
  logic signed [16:0] boxcar;

  always_ff @(posedge clk) begin
    if (clear) begin
      pole_delay1 <= '0;
      pole_delay2 <= '0;
      pole_delay3 <= '0;
      boxcar <= '0;
    end else begin
      pole_delay1 <= pole;
      pole_delay2 <= pole_delay1;
      pole_delay3 <= pole_delay2;
      boxcar <= 17'(pole) + 17'(pole_delay1) + 17'(pole_delay2) + 17'(pole_delay3);
    end
  end

  // Delay the boxcar, entry j holding v1[k-j] while boxcar holds v1[k]
  // Entries 5 to 16 are not cleared, to save the clear gates on 204 flops.
  // Their stale contents reach entry 16 only in the first 12 cycles after
  // the start, while fill_mask is set, and are masked there.
  logic [16:1][16:0] boxcar_delay;
  logic              fill_mask;

  always_ff @(posedge clk) begin
    if (clear) begin
      boxcar_delay[4:1] <= '0;
    end else begin
      boxcar_delay[4:1] <= {boxcar_delay[3:1], boxcar};
    end
  end

  always_ff @(posedge clk) begin
    boxcar_delay[16:5] <= boxcar_delay[15:4];
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      fill_mask <= 1'b1;
    end else if (sample_index[3:0] == 4'd11) begin
      fill_mask <= 1'b0;
    end
  end

  // Stage 5: sum the trapezoid as a running sum
  logic signed [16:0] boxcar_oldest;
  logic signed [20:0] trapezoid;

  assign boxcar_oldest = fill_mask ? '0 : boxcar_delay[16];

  always_ff @(posedge clk) begin
    if (clear) begin
      trapezoid <= '0;
    end else begin
      trapezoid <= trapezoid + 21'(boxcar) - 21'(boxcar_oldest);
    end
  end

  // Take the filter outputs of sample sample_index - 4
  logic signed [14:0] compare0;
  logic signed [16:0] compare1;
  logic signed [20:0] compare2;

  assign compare0 = pole_delay2;
  assign compare1 = boxcar_delay[1];
  assign compare2 = trapezoid;

  // Count down the settle time of the sample in the input registers
  logic [15:0] settle_count;
  logic [5:2]  settled;

  always_ff @(posedge clk) begin
    if (clear) begin
      settle_count <= settle_length;
    end else if (settle_count != 16'd0) begin
      settle_count <= settle_count - 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      settled <= '0;
    end else begin
      settled <= {settled[4:2], settle_count == 16'd0};
    end
  end

  // Stage 6: compare against the registered thresholds
  logic signed [16:0] threshold0;
  logic signed [17:0] threshold1;
  logic signed [21:0] threshold2;
  logic [2:0]         hit;
  logic [2:0]         detect;

  assign hit[0] = detect_enable[0] & settled[5] & (17'(compare0) > threshold0);
  assign hit[1] = detect_enable[1] & settled[5] & (18'(compare1) > threshold1);
  assign hit[2] = detect_enable[2] & settled[5] & (22'(compare2) > threshold2);

  always_ff @(posedge clk) begin
    if (clear) begin
      detect <= '0;
    end else begin
      detect <= hit;
    end
  end

  // Stage 7: merge the detections into the trigger register
  logic detected;
  logic trig_merged;

  assign detected = |detect;

  always_ff @(posedge clk) begin
    if (clear) begin
      trig_merged <= 1'b0;
    end else begin
      trig_merged <= detected;
    end
  end


  // Count consecutive detected samples and freeze the trackers
  // The trackers work on the compare stage, so the count follows the
  // compare results directly rather than the detect register.
  logic        hit_any;
  logic [15:0] detect_run;
  logic [15:0] detect_run_next;
  logic        freeze;

  assign hit_any = |hit;
  assign detect_run_next = (detect_run == 16'hffff) ? detect_run : detect_run + 16'd1;
  assign freeze = hit_any & (detect_run_next <= freeze_limit);

  always_ff @(posedge clk) begin
    if (clear) begin
      detect_run <= '0;
    end else if (hit_any) begin
      detect_run <= detect_run_next;
    end else begin
      detect_run <= '0;
    end
  end

  // Copy the baseline shift beside its loads
  // The setting fans out to every bit of the three baseline shifters and is
  // static while the channel runs, so a local register takes the long wire
  // from the register file out of the baseline loops.
  logic [3:0] base_shift_local;

  always_ff @(posedge clk) begin
    if (rst) begin
      base_shift_local <= '0;
    end else begin
      base_shift_local <= base_shift;
    end
  end

  // Track the baselines, rms values and thresholds on the compare stage
  dpp_front_end_tracker u_tracker (
    .clk        (clk),
    .clear      (clear),
    .phase      (sample_index[5:0]),
    .base_shift (base_shift_local),
    .var_shift  (var_shift),
    .mult0      (mult0),
    .mult1      (mult1),
    .mult2      (mult2),
    .filter0    (compare0),
    .filter1    (compare1),
    .filter2    (compare2),
    .freeze     (freeze),
    .threshold0 (threshold0),
    .threshold1 (threshold1),
    .threshold2 (threshold2)
  );

  // Follow the sign of g[k] = v1[k] - v1[k-4], holding it on zero
  logic signed [17:0] slope;
  logic               slope_rising;
  logic               slope_falling;
  logic               slope_state;
  logic               slope_state_next;
  logic               peak_shape;

  assign slope = 18'(boxcar) - 18'(signed'(boxcar_delay[4]));
  assign slope_state_next = slope_rising | (slope_state & ~slope_falling);

  always_ff @(posedge clk) begin
    if (clear) begin
      slope_rising <= 1'b0;
      slope_falling <= 1'b0;
      slope_state <= 1'b0;
      peak_shape <= 1'b0;
    end else begin
      slope_rising <= slope > 18'sd0;
      slope_falling <= slope < 18'sd0;
      slope_state <= slope_state_next;
      peak_shape <= slope_state & ~slope_state_next;
    end
  end

  // Delay the over-range bits to the merge stage
  logic [5:1] overrange_delay;

  always_ff @(posedge clk) begin
    overrange_delay <= {overrange_delay[4:1], overrange_in};
  end

  // Arm the peak finder, time it out and raise the pulse event
  // The finder is armed for samples kt to kt + 255. At kt + 256 it is
  // already disarmed, so a trigger start there arms it again.
  logic [TIME_BITS-1:0] merge_index;
  logic                 trigger_start;
  logic                 armed;
  logic [7:0]           armed_age;
  logic                 armed_live;
  logic                 arm;
  logic                 active;
  logic                 peak;
  logic [1:0]           source_next;
  logic                 arm_notice;
  logic                 pulse_found;

  assign merge_index = sample_index - TIME_BITS'(5);
  assign trigger_start = detected & ~trig_merged;
  assign armed_live = armed & (armed_age != 8'd255);
  assign arm = trigger_start & ~armed_live;
  assign active = armed_live | arm;
  assign peak = active & peak_shape;
  assign source_next = detect[0] ? 2'd0 : (detect[1] ? 2'd1 : 2'd2);

  always_ff @(posedge clk) begin
    if (clear) begin
      armed <= 1'b0;
      arm_notice <= 1'b0;
      pulse_found <= 1'b0;
    end else begin
      armed <= active & ~peak;
      arm_notice <= arm;
      pulse_found <= peak;
    end
  end

  always_ff @(posedge clk) begin
    if (arm) begin
      armed_age <= '0;
      pulse_start <= merge_index;
      pulse_source <= source_next;
      pulse_overrange <= overrange_delay[5];
    end else begin
      armed_age <= armed_age + 8'd1;
      if (active) begin
        pulse_overrange <= pulse_overrange | overrange_delay[5];
      end
    end

    if (peak) begin
      pulse_peak <= merge_index;
    end
  end

  // Decimate into history words
  // h[2m] is v1[8m+3] and h[2m+1] is v1[8m+7], taken from the boxcar when
  // sample_index is 8m+6 and 8m+10. Word m is written at 8m+13.
  logic [15:0] history_even;
  logic [15:0] history_odd;
  logic        history_write;
  logic [14:0] write_pointer;

  always_ff @(posedge clk) begin
    if (clear) begin
      history_even <= '0;
    end else if (sample_index[2:0] == 3'd6) begin
      history_even <= {boxcar[16], boxcar[16:2]};
    end
  end

  assign history_odd = {boxcar[16], boxcar[16:2]};

  always_ff @(posedge clk) begin
    if (sample_index[2:0] == 3'd2) begin
      hist_wdata <= {history_odd, history_even};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      history_write <= 1'b0;
    end else begin
      history_write <= sample_index[2:0] == 3'd4;
    end
  end

  // Advance the write pointer to 2m + 2 after word m
  // At the start it is j0 - 2, the first sample of word k0/8 - 1, which is
  // written with the zeros that stand for the samples before k0.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
    end else if (channel_clear | hist_we) begin
      write_pointer <= sample_index[17:3];
    end
  end

  assign hist_wptr = {write_pointer, 1'b0};
  assign hist_waddr = write_pointer[8:0];

  // Hold the outputs low while the channel is not running
  // The channel's clock stops as soon as it is disabled, which freezes the
  // output registers, so the gating follows them.
  assign trig = trig_merged & channel_run;
  assign pulse_arm = arm_notice & channel_run;
  assign pulse_valid = pulse_found & channel_run;
  assign hist_we = history_write & channel_run;

endmodule
