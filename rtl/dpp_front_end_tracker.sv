// Front end baseline, rms and threshold tracker
module dpp_front_end_tracker (
  input  logic               clk,
  input  logic               clear,
  input  logic [5:0]         phase,
  input  logic [3:0]         base_shift,
  input  logic [3:0]         var_shift,
  input  logic [5:0]         mult0,
  input  logic [5:0]         mult1,
  input  logic [5:0]         mult2,
  input  logic signed [14:0] filter0,
  input  logic signed [16:0] filter1,
  input  logic signed [20:0] filter2,
  input  logic               freeze,
  output logic signed [16:0] threshold0,
  output logic signed [17:0] threshold1,
  output logic signed [21:0] threshold2
);

  // Mask the low bits that the baseline shift drops
  logic [14:0] low_mask;

  assign low_mask = 15'((16'd1 << base_shift) - 16'd1);

  // Update the baselines every sample unless frozen
  logic signed [14:0] floor0;
  logic signed [16:0] floor1;
  logic signed [20:0] floor2;

  dpp_front_end_baseline #(.WIDTH(15)) u_baseline0 (
    .clk         (clk),
    .clear       (clear),
    .update      (~freeze),
    .shift       (base_shift),
    .low_mask    (low_mask),
    .sample      (filter0),
    .level_floor (floor0)
  );

  dpp_front_end_baseline #(.WIDTH(17)) u_baseline1 (
    .clk         (clk),
    .clear       (clear),
    .update      (~freeze),
    .shift       (base_shift),
    .low_mask    (low_mask),
    .sample      (filter1),
    .level_floor (floor1)
  );

  dpp_front_end_baseline #(.WIDTH(21)) u_baseline2 (
    .clk         (clk),
    .clear       (clear),
    .update      (~freeze),
    .shift       (base_shift),
    .low_mask    (low_mask),
    .sample      (filter2),
    .level_floor (floor2)
  );

  // Pick the filter whose variance this sample updates
  // The inputs carry sample k = sample_index - 4, and filter i is served on
  // samples with k mod 4 == i.
  logic [1:0]         filter_select;
  logic signed [20:0] selected_sample;
  logic signed [20:0] selected_floor;
  logic signed [21:0] deviation_full;
  logic signed [11:0] deviation_clamped;

  assign filter_select = phase[1:0];

  always_comb begin
    case (filter_select)
      2'd0: begin
        selected_sample = 21'(filter0);
        selected_floor = 21'(floor0);
      end
      2'd1: begin
        selected_sample = 21'(filter1);
        selected_floor = 21'(floor1);
      end
      default: begin
        selected_sample = filter2;
        selected_floor = floor2;
      end
    endcase
  end

  // Clamp the deviation from the old baseline to +-2,047
  assign deviation_full = 22'(selected_sample) - 22'(selected_floor);

  always_comb begin
    if (deviation_full > 22'sd2047) begin
      deviation_clamped = 12'sd2047;
    end else if (deviation_full < -22'sd2047) begin
      deviation_clamped = -12'sd2047;
    end else begin
      deviation_clamped = deviation_full[11:0];
    end
  end

  logic signed [11:0] deviation;
  logic               deviation_valid;
  logic [1:0]         deviation_select;

  always_ff @(posedge clk) begin
    deviation <= deviation_clamped;
    deviation_select <= filter_select;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      deviation_valid <= 1'b0;
    end else begin
      deviation_valid <= (filter_select != 2'd3) & ~freeze;
    end
  end

  // Take the magnitude of the deviation
  logic [10:0] magnitude;
  logic        magnitude_valid;
  logic [1:0]  magnitude_select;

  always_ff @(posedge clk) begin
    magnitude <= deviation[11] ? 11'(-deviation) : 11'(deviation);
    magnitude_select <= deviation_select;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= deviation_valid;
    end
  end

  // Square the magnitude
  // Row i holds bit i at its own weight plus twice its products with the
  // higher bits, so the eleven rows sum to the square.
  logic [21:0] square_rows [11];
  logic [21:0] square_sum;
  logic [21:0] square;
  logic        square_valid;
  logic [1:0]  square_select;

  always_comb begin
    for (int i = 0; i < 11; i++) begin
      square_rows[i] = magnitude[i] ? ((22'(magnitude >> (i + 1)) << (2 * i + 2)) | (22'd1 << (2 * i))) : 22'd0;
    end
  end

  always_comb begin
    square_sum = '0;
    for (int i = 0; i < 11; i++) begin
      square_sum = square_sum + square_rows[i];
    end
  end

  always_ff @(posedge clk) begin
    square <= square_sum;
    square_select <= magnitude_select;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= magnitude_valid;
    end
  end

  // Update the variances on one shared path in two stages
  // A filter's variance changes only every fourth cycle, so the step is
  // formed in one cycle and added in the next.
  logic [29:0]        variance0;
  logic [29:0]        variance1;
  logic [29:0]        variance2;
  logic [29:0]        variance_current;
  logic signed [30:0] variance_difference;
  logic [29:0]        variance_base;
  logic [29:0]        variance_step;
  logic               variance_valid;
  logic [1:0]         variance_select;
  logic [29:0]        variance_next;

  always_comb begin
    case (square_select)
      2'd0: variance_current = variance0;
      2'd1: variance_current = variance1;
      default: variance_current = variance2;
    endcase
  end

  // Form the step toward the squared deviation
  // The new variance lies between the old one and the target, so it stays
  // non-negative and within 30 bits.
  assign variance_difference = {1'b0, square, 8'h00} - {1'b0, variance_current};

  always_ff @(posedge clk) begin
    variance_base <= variance_current;
    variance_step <= 30'(variance_difference >>> var_shift);
    variance_select <= square_select;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      variance_valid <= 1'b0;
    end else begin
      variance_valid <= square_valid;
    end
  end

  assign variance_next = variance_base + variance_step;

  always_ff @(posedge clk) begin
    if (clear) begin
      variance0 <= '0;
      variance1 <= '0;
      variance2 <= '0;
    end else if (variance_valid) begin
      case (variance_select)
        2'd0: variance0 <= variance_next;
        2'd1: variance1 <= variance_next;
        default: variance2 <= variance_next;
      endcase
    end
  end

  // Run the rms engine on a fixed schedule within each 16-sample slot
  // Slot i of the 64-sample cycle belongs to filter i, and step is the
  // position of sample_index in the slot. The baseline after the slot's
  // first sample is there at step 5 and the variance at step 8, where
  // filter 0 takes the value being written in that cycle. The root
  // runs one bit a cycle from step 9 to step 3 of the next slot, and each
  // root bit adds the matching multiple of MULT_i to the base. The threshold
  // loads at the end of that step 3, so it applies from the next slot's
  // first sample.
  logic [1:0]         slot;
  logic [1:0]         target;
  logic [3:0]         step;
  logic               root_active;
  logic [21:0]        root_operand;
  logic [11:0]        remainder;
  logic [10:0]        root;
  logic [13:0]        root_partial;
  logic [13:0]        root_trial;
  logic               root_bit;
  logic [15:0]        mult_shifted;
  logic signed [23:0] threshold_sum;
  logic signed [23:0] threshold_sum_next;
  logic signed [21:0] threshold_next;

  assign slot = phase[5:4];
  assign target = phase[5:4] - 2'd1;
  assign step = phase[3:0];
  assign root_active = (step >= 4'd9) | (step <= 4'd3);

  // Find the next root bit by trial subtraction
  assign root_partial = {remainder, root_operand[21:20]};
  assign root_trial = {1'b0, root, 2'b01};
  assign root_bit = root_partial >= root_trial;

  assign threshold_sum_next = root_bit ? threshold_sum + 24'(mult_shifted) : threshold_sum;
  assign threshold_next = 22'(threshold_sum_next >>> 2);

  always_ff @(posedge clk) begin
    if (step == 4'd5) begin
      case (slot)
        2'd0: threshold_sum <= {22'(floor0), 2'b00};
        2'd1: threshold_sum <= {22'(floor1), 2'b00};
        default: threshold_sum <= {22'(floor2), 2'b00};
      endcase
    end else if (root_active) begin
      threshold_sum <= threshold_sum_next;
    end
  end

  always_ff @(posedge clk) begin
    if (step == 4'd8) begin
      case (slot)
        2'd0: begin
          root_operand <= variance_valid ? variance_next[29:8] : variance0[29:8];
          mult_shifted <= {mult0, 10'h000};
        end
        2'd1: begin
          root_operand <= variance1[29:8];
          mult_shifted <= {mult1, 10'h000};
        end
        default: begin
          root_operand <= variance2[29:8];
          mult_shifted <= {mult2, 10'h000};
        end
      endcase
      remainder <= '0;
      root <= '0;
    end else if (root_active) begin
      root_operand <= {root_operand[19:0], 2'b00};
      mult_shifted <= {1'b0, mult_shifted[15:1]};
      remainder <= root_bit ? 12'(root_partial - root_trial) : root_partial[11:0];
      root <= {root[9:0], root_bit};
    end
  end

  // Load the threshold of the slot that just ended
  // A threshold exceeds its filter's range by at most 32,240, so T_0, T_1
  // and T_2 fit 17, 18 and 22 bits. All ones below the sign bit stands for
  // the start value, the largest 24-bit number, since no filter output
  // reaches it.
  always_ff @(posedge clk) begin
    if (clear) begin
      threshold0 <= 17'sh0ffff;
      threshold1 <= 18'sh1ffff;
      threshold2 <= 22'sh1fffff;
    end else if (step == 4'd3) begin
      case (target)
        2'd0: threshold0 <= 17'(threshold_next);
        2'd1: threshold1 <= 18'(threshold_next);
        2'd2: threshold2 <= threshold_next;
        default: ;
      endcase
    end
  end

endmodule
