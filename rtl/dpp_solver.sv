// Levinson weight solver
module dpp_solver (
  input  logic        clk,
  input  logic        rst,

  input  logic        auto_enable,
  input  logic [3:0]  host_own,
  input  logic [3:0]  band_ready,
  input  logic [3:0]  floor_shift,

  input  logic        cmd_valid,
  input  logic [1:0]  cmd_channel,
  input  logic [2:0]  cmd_class,
  output logic        cmd_accept,

  input  logic [7:0]  bank_select [4],

  output logic        acor_en,
  output logic [8:0]  acor_addr,
  input  logic [31:0] acor_rdata,

  output logic        scr0_en,
  output logic        scr0_we,
  output logic [7:0]  scr0_addr,
  output logic [31:0] scr0_wdata,
  input  logic [31:0] scr0_rdata,
  output logic        scr1_en,
  output logic [7:0]  scr1_addr,
  input  logic [31:0] scr1_rdata,

  output logic [3:0]  wgt_we,
  output logic [8:0]  wgt_addr,
  output logic [31:0] wgt_wdata,

  output logic [3:0]  swap_valid,
  output logic [2:0]  swap_class,

  output logic [3:0]  hold,
  output logic [3:0]  start,
  output logic [3:0]  abandon,
  output logic        busy,
  output logic [31:0] last_cycles
);

  import dpp_pkg::*;

  logic [3:0] wgt_write;
  logic [3:0] swap_request;

  typedef enum logic [4:0] {
    STATE_IDLE,
    STATE_CLASS_START,
    STATE_ORIGIN_WAIT,
    STATE_ORIGIN_SCALE,
    STATE_SCALE_WAIT,
    STATE_PASS_PRODUCT,
    STATE_PASS_DRAIN,
    STATE_ORDER_START,
    STATE_REFLECTION_WAIT,
    STATE_PASS_UPDATE,
    STATE_UPDATE_DRAIN,
    STATE_MU_WAIT,
    STATE_PASS_FUSED,
    STATE_CENTER_DRAIN,
    STATE_CENTER_CHECK,
    STATE_WEIGHT_WAIT,
    STATE_PASS_WEIGHT,
    STATE_WEIGHT_DRAIN,
    STATE_ABANDON,
    STATE_CLASS_END,
    STATE_DONE
  } state_t;

  // Operation kinds carried down the read and multiply pipeline
  typedef enum logic [3:0] {
    KIND_NONE,
    KIND_LOAD,
    KIND_NUMERATOR,
    KIND_GAMMA,
    KIND_SOLUTION,
    KIND_PAIR_FIRST,
    KIND_PAIR_SECOND,
    KIND_PREDICTION,
    KIND_PREDICTION_SWAP,
    KIND_WEIGHT,
    KIND_REFLECTION,
    KIND_ERROR,
    KIND_MU
  } kind_t;

  typedef struct packed {
    kind_t      kind;
    logic [6:0] index;
    logic       flag;
  } tag_t;

  typedef struct packed {
    kind_t      kind;
    logic [6:0] index;
  } issue_tag_t;

  state_t state;

  // Job registers
  logic [1:0] channel;
  logic [2:0] window_class;
  logic       round_active;
  logic [7:0] length;
  logic [6:0] center;
  logic [6:0] order;
  logic       last_order;
  logic       bank;

  assign length = 8'(class_length(int'(window_class)));
  assign center = length[7:1];
  assign last_order = ({1'b0, order} == length - 8'd1);

  // Pass counters
  logic [7:0] element;
  logic [1:0] slot;
  logic       pair_second;

  // Recursion registers
  logic [31:0] coefficient;
  logic [31:0] error_energy;
  logic [29:0] error_floor;
  logic [3:0]  floor_count;
  logic [31:0] numerator;
  logic [31:0] gamma;
  logic [4:0]  lag_shift;
  logic        lag_shift_right;
  logic [31:0] result;
  logic [31:0] pair_hold;
  logic [15:0] weight_low;

  // Result events, each high for one cycle after its value is in place
  logic load_ready;
  logic reflection_ready;
  logic error_ready;
  logic mu_ready;

  // Pipeline tags
  tag_t       request_tag;
  tag_t       memory_tag;
  tag_t       data_tag;
  issue_tag_t issue_tag;
  issue_tag_t multiply1_tag;
  issue_tag_t multiply2_tag;
  issue_tag_t product_tag;
  issue_tag_t shift_tag;
  logic pipeline_busy;

  assign pipeline_busy = (request_tag.kind != KIND_NONE) | (memory_tag.kind != KIND_NONE)
                       | (data_tag.kind != KIND_NONE) | (issue_tag.kind != KIND_NONE)
                       | (multiply1_tag.kind != KIND_NONE) | (multiply2_tag.kind != KIND_NONE)
                       | (product_tag.kind != KIND_NONE) | (shift_tag.kind != KIND_NONE);

  // Reciprocal of the prediction error or of the centre solution
  logic        reciprocal_start;
  logic [4:0]  divisor_zeros;
  logic        reciprocal_busy;
  logic [4:0]  exponent;
  logic [30:0] quotient;
  logic [31:0] inverse;
  logic [31:0] negative_inverse;

  dpp_solver_reciprocal u_reciprocal (
    .clk           (clk),
    .rst           (rst),
    .start         (reciprocal_start),
    .divisor       (error_energy[30:0]),
    .leading_zeros (divisor_zeros),
    .busy          (reciprocal_busy),
    .exponent      (exponent),
    .quotient      (quotient)
  );

  assign inverse = {1'b0, quotient};
  assign negative_inverse = -inverse;

  // Normalize each autocorrelation word on its way to the multiplier
  logic [31:0] shifted_lag;
  logic [31:0] top_mask;
  logic        lag_overflow;
  logic [31:0] normalized_lag;

  always_comb begin
    shifted_lag = acor_rdata << lag_shift;
    top_mask = ~(32'hffff_ffff >> (lag_shift + 5'd1));
    lag_overflow = |((acor_rdata ^ {32{acor_rdata[31]}}) & top_mask);
    if (lag_shift_right) begin
      normalized_lag = {acor_rdata[31], acor_rdata[31:1]};
    end else if (lag_overflow) begin
      normalized_lag = acor_rdata[31] ? 32'h8000_0000 : 32'h7fff_ffff;
    end else begin
      normalized_lag = shifted_lag;
    end
  end

  // Right-hand side of the solution update
  logic [32:0] mu_difference;
  logic [31:0] mu_operand;

  always_comb begin
    mu_difference = ((order == center) ? 33'h0_0010_0000 : 33'h0) - {gamma[31], gamma};
    if (mu_difference[32] != mu_difference[31]) begin
      mu_operand = mu_difference[32] ? 32'h8000_0000 : 32'h7fff_ffff;
    end else begin
      mu_operand = mu_difference[31:0];
    end
  end

  // Automatic round candidate
  // The noise tracker keeps a channel's band_ready low while it works on that
  // channel's record, so a ready band is never written under a round.
  logic [3:0] eligible;
  logic [1:0] candidate;
  logic       auto_ready;

  always_comb begin
    eligible = {4{auto_enable}} & band_ready & ~host_own;
    candidate = 2'd0;
    for (int c = 3; c >= 0; c--) begin
      if (eligible[c]) begin
        candidate = 2'(c);
      end
    end
  end

  assign auto_ready = |eligible;

  // Recursion checks
  logic reflection_too_large;
  logic error_too_small;
  logic origin_not_positive;

  assign reflection_too_large = coefficient[31]
                              ? ((coefficient[30:28] != 3'b111) | (coefficient[27:0] == 28'h0))
                              : (coefficient[30:28] != 3'b000);
  assign error_too_small = error_energy[31] | (error_energy == 32'h0) | (error_energy[30:0] < {1'b0, error_floor});
  assign origin_not_positive = result[31] | (result == 32'h0);

  // Sequence the passes and request memory reads
  state_t     next_state;
  tag_t       request;
  logic       request_acor;
  logic [6:0] request_lag;
  logic       request_scr0;
  logic [7:0] request_scr0_addr;
  logic       request_scr1;
  logic [7:0] request_scr1_addr;
  kind_t      direct_kind;
  logic       accumulator_clear;
  logic       sums_load;
  logic       pass_end;
  logic       abandon_now;

  always_comb begin
    next_state = state;
    request = '0;
    request_acor = 1'b0;
    request_lag = 7'h0;
    request_scr0 = 1'b0;
    request_scr0_addr = 8'h0;
    request_scr1 = 1'b0;
    request_scr1_addr = 8'h0;
    direct_kind = KIND_NONE;
    accumulator_clear = 1'b0;
    sums_load = 1'b0;
    pass_end = 1'b0;
    abandon_now = 1'b0;

    case (state)
      STATE_IDLE: begin
        if (cmd_valid) begin
          next_state = host_own[cmd_channel] ? STATE_DONE : STATE_CLASS_START;
        end else if (auto_ready) begin
          next_state = STATE_CLASS_START;
        end
      end

      STATE_CLASS_START: begin
        request.kind = KIND_LOAD;
        request_acor = 1'b1;
        next_state = STATE_ORIGIN_WAIT;
      end

      STATE_ORIGIN_WAIT: begin
        if (load_ready) begin
          if (origin_not_positive) begin
            abandon_now = 1'b1;
          end else begin
            next_state = STATE_ORIGIN_SCALE;
          end
        end
      end

      STATE_ORIGIN_SCALE: begin
        request.kind = KIND_LOAD;
        request_acor = 1'b1;
        next_state = STATE_SCALE_WAIT;
      end

      STATE_SCALE_WAIT: begin
        if (load_ready) begin
          accumulator_clear = 1'b1;
          next_state = STATE_PASS_PRODUCT;
        end
      end

      // Inner products alone while the solution is still zero
      STATE_PASS_PRODUCT: begin
        request.kind = KIND_NUMERATOR;
        request.index = element[6:0];
        request_scr1 = 1'b1;
        request_scr1_addr = {1'b0, element[6:0]};
        request_acor = 1'b1;
        request_lag = order + 7'd1 - element[6:0];
        if (element[6:0] == order) begin
          pass_end = 1'b1;
          next_state = STATE_PASS_DRAIN;
        end
      end

      STATE_PASS_DRAIN: begin
        if (!pipeline_busy) begin
          sums_load = 1'b1;
          next_state = STATE_ORDER_START;
        end
      end

      STATE_ORDER_START: begin
        if (!reciprocal_busy && floor_count == 4'd0) begin
          direct_kind = KIND_REFLECTION;
          next_state = STATE_REFLECTION_WAIT;
        end
      end

      STATE_REFLECTION_WAIT: begin
        if (reflection_ready) begin
          if (reflection_too_large) begin
            abandon_now = 1'b1;
          end else begin
            direct_kind = KIND_ERROR;
            next_state = (order >= 7'd2) ? STATE_PASS_UPDATE : STATE_UPDATE_DRAIN;
          end
        end
      end

      // Prediction update in pairs i and m - i, both read through port 1
      // A middle element (i = m - i) is simply updated twice with the same value.
      STATE_PASS_UPDATE: begin
        request_scr1 = 1'b1;
        if (!pair_second) begin
          request.kind = KIND_PAIR_FIRST;
          request_scr1_addr = {1'b0, element[6:0]};
        end else begin
          request.kind = KIND_PAIR_SECOND;
          request.index = element[6:0];
          request_scr1_addr = {1'b0, order - element[6:0]};
          if ({element[6:0], 1'b1} >= {1'b0, order}) begin
            pass_end = 1'b1;
            next_state = STATE_UPDATE_DRAIN;
          end
        end
      end

      STATE_UPDATE_DRAIN: begin
        if (!pipeline_busy && !reciprocal_busy) begin
          if (order < center) begin
            accumulator_clear = 1'b1;
            next_state = STATE_PASS_PRODUCT;
          end else begin
            direct_kind = KIND_MU;
            next_state = STATE_MU_WAIT;
          end
        end
      end

      STATE_MU_WAIT: begin
        if (mu_ready) begin
          accumulator_clear = 1'b1;
          next_state = STATE_PASS_FUSED;
        end
      end

      // Solution update fused with the next order's inner products
      // Slot 0 updates x[i], slot 1 multiplies a[i] and slot 2 multiplies the
      // x[i - 2] that slot 0 produced two elements earlier, while it still
      // sits in the result register.
      STATE_PASS_FUSED: begin
        case (slot)
          2'd0: begin
            if (element[7:0] <= {1'b0, order}) begin
              request.kind = KIND_SOLUTION;
              request.index = element[6:0];
              request.flag = (order == center) | (element[6:0] == order);
              request_scr1 = 1'b1;
              request_scr1_addr = {1'b0, order - element[6:0]};
              request_scr0 = ~request.flag;
              request_scr0_addr = {1'b1, element[6:0]};
            end
            if (last_order && element[6:0] == order) begin
              pass_end = 1'b1;
              next_state = STATE_CENTER_DRAIN;
            end
          end
          2'd1: begin
            if (!last_order && element[7:0] <= {1'b0, order}) begin
              request.kind = KIND_NUMERATOR;
              request.index = element[6:0];
              request_scr1 = 1'b1;
              request_scr1_addr = {1'b0, element[6:0]};
              request_acor = 1'b1;
              request_lag = order + 7'd1 - element[6:0];
            end
          end
          default: begin
            if (!last_order && element >= 8'd2) begin
              request.kind = KIND_GAMMA;
              request.index = element[6:0] - 7'd2;
              request_acor = 1'b1;
              request_lag = order + 7'd3 - element[6:0];
            end
            if (element == {1'b0, order} + 8'd2) begin
              pass_end = 1'b1;
              next_state = STATE_PASS_DRAIN;
            end
          end
        endcase
      end

      STATE_CENTER_DRAIN: begin
        if (!pipeline_busy) begin
          next_state = STATE_CENTER_CHECK;
        end
      end

      STATE_CENTER_CHECK: begin
        if (error_energy[31] | (error_energy == 32'h0)) begin
          abandon_now = 1'b1;
        end else begin
          next_state = STATE_WEIGHT_WAIT;
        end
      end

      STATE_WEIGHT_WAIT: begin
        if (!reciprocal_busy) begin
          next_state = host_own[channel] ? STATE_CLASS_END : STATE_PASS_WEIGHT;
        end
      end

      STATE_PASS_WEIGHT: begin
        request.kind = KIND_WEIGHT;
        request.index = element[6:0];
        request_scr1 = 1'b1;
        request_scr1_addr = {1'b1, element[6:0]};
        if (element == length - 8'd1) begin
          pass_end = 1'b1;
          next_state = STATE_WEIGHT_DRAIN;
        end
      end

      STATE_WEIGHT_DRAIN: begin
        if (!pipeline_busy) begin
          next_state = STATE_CLASS_END;
        end
      end

      STATE_ABANDON: begin
        if (!pipeline_busy) begin
          next_state = STATE_CLASS_END;
        end
      end

      STATE_CLASS_END: begin
        if (round_active && window_class != 3'd7 && auto_enable && !host_own[channel]) begin
          next_state = STATE_CLASS_START;
        end else begin
          next_state = STATE_DONE;
        end
      end

      default: begin
        next_state = STATE_IDLE;
      end
    endcase

    // A failed error check arrives while the prediction update runs
    if (error_ready && error_too_small) begin
      abandon_now = 1'b1;
    end
    if (abandon_now) begin
      next_state = STATE_ABANDON;
      request = '0;
      request_acor = 1'b0;
      request_scr0 = 1'b0;
      request_scr1 = 1'b0;
      direct_kind = KIND_NONE;
    end
  end

  // Control state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      channel <= 2'd0;
      window_class <= 3'd0;
      round_active <= 1'b0;
      order <= 7'd0;
      element <= 8'd0;
      slot <= 2'd0;
      pair_second <= 1'b0;
      bank <= 1'b0;
      lag_shift <= 5'd0;
      lag_shift_right <= 1'b0;
      floor_count <= 4'd0;
      cmd_accept <= 1'b0;
      start <= 4'h0;
      hold <= 4'h0;
      abandon <= 4'h0;
      swap_request <= 4'h0;
      swap_class <= 3'd0;
    end else begin
      state <= next_state;
      cmd_accept <= 1'b0;
      start <= 4'h0;
      abandon <= 4'h0;
      swap_request <= 4'h0;

      // Take a command or an automatic round
      if (state == STATE_IDLE) begin
        if (cmd_valid) begin
          cmd_accept <= 1'b1;
          channel <= cmd_channel;
          window_class <= cmd_class;
          round_active <= 1'b0;
          if (!host_own[cmd_channel]) begin
            hold <= 4'h1 << cmd_channel;
          end
        end else if (auto_ready) begin
          channel <= candidate;
          window_class <= 3'd0;
          round_active <= 1'b1;
          start <= 4'h1 << candidate;
          hold <= 4'h1 << candidate;
        end
      end

      // Start a class
      if (state == STATE_CLASS_START) begin
        order <= 7'd0;
        element <= 8'd0;
        lag_shift <= 5'd0;
        lag_shift_right <= 1'b0;
      end

      // Scale the lags so that the first one lands in bit 29
      if (state == STATE_ORIGIN_SCALE) begin
        lag_shift <= (divisor_zeros == 5'd0) ? 5'd0 : divisor_zeros - 5'd1;
        lag_shift_right <= (divisor_zeros == 5'd0);
      end

      // Count down the floor shift
      if (state == STATE_SCALE_WAIT && load_ready) begin
        floor_count <= floor_shift;
      end else if (floor_count != 4'd0) begin
        floor_count <= floor_count - 4'd1;
      end

      // Step through each pass
      if (state == STATE_PASS_PRODUCT || state == STATE_PASS_WEIGHT) begin
        element <= pass_end ? 8'd0 : element + 8'd1;
      end
      if (state == STATE_PASS_UPDATE) begin
        pair_second <= ~pair_second;
        if (pair_second) begin
          element <= element + 8'd1;
        end
      end
      if (state == STATE_PASS_FUSED) begin
        slot <= (slot == 2'd2) ? 2'd0 : slot + 2'd1;
        if (slot == 2'd2) begin
          element <= element + 8'd1;
        end
      end
      if (state == STATE_REFLECTION_WAIT) begin
        element <= 8'd1;
        pair_second <= 1'b0;
      end
      if (state == STATE_UPDATE_DRAIN || state == STATE_WEIGHT_WAIT || state == STATE_CENTER_DRAIN) begin
        element <= 8'd0;
        slot <= 2'd0;
      end
      if (state == STATE_PASS_DRAIN && next_state == STATE_ORDER_START) begin
        order <= order + 7'd1;
      end

      // Sample the inactive bank
      if (state == STATE_WEIGHT_WAIT) begin
        bank <= ~bank_select[channel][window_class];
      end

      // Signal the end of a class
      if (next_state == STATE_ABANDON && state != STATE_ABANDON) begin
        abandon <= 4'h1 << channel;
      end
      if (state == STATE_WEIGHT_DRAIN && next_state == STATE_CLASS_END) begin
        swap_request <= 4'h1 << channel;
        swap_class <= window_class;
      end
      if (state == STATE_CLASS_END && next_state == STATE_CLASS_START) begin
        window_class <= window_class + 3'd1;
      end
      if (state == STATE_DONE) begin
        hold <= 4'h0;
        round_active <= 1'b0;
      end
    end
  end

  assign busy = (state != STATE_IDLE);

  // Memory requests
  always_ff @(posedge clk) begin
    if (rst) begin
      acor_en <= 1'b0;
      acor_addr <= 9'h0;
      scr1_en <= 1'b0;
      scr1_addr <= 8'h0;
      request_tag <= '0;
    end else begin
      acor_en <= request_acor;
      acor_addr <= {channel, request_lag};
      scr1_en <= request_scr1;
      scr1_addr <= request_scr1_addr;
      request_tag <= request;
    end
  end

  // Follow each read to its data
  always_ff @(posedge clk) begin
    if (rst) begin
      memory_tag <= '0;
      data_tag <= '0;
    end else begin
      memory_tag <= request_tag;
      data_tag <= memory_tag;
    end
  end

  // Load the multiplier operands
  // The second update of a pair swaps the first one's multiplier and addend.
  logic swap_issue;

  assign swap_issue = (issue_tag.kind == KIND_PREDICTION);

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_tag <= '0;
    end else if (direct_kind != KIND_NONE) begin
      issue_tag <= '{kind: direct_kind, index: order};
    end else begin
      case (data_tag.kind)
        KIND_NUMERATOR, KIND_GAMMA, KIND_SOLUTION, KIND_WEIGHT: begin
          issue_tag <= '{kind: data_tag.kind, index: data_tag.index};
        end
        KIND_PAIR_SECOND: begin
          issue_tag <= '{kind: KIND_PREDICTION, index: data_tag.index};
        end
        default: begin
          if (swap_issue) begin
            issue_tag <= '{kind: KIND_PREDICTION_SWAP, index: order - issue_tag.index};
          end else begin
            issue_tag <= '0;
          end
        end
      endcase
    end
  end

  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;

  always_ff @(posedge clk) begin
    if (direct_kind == KIND_REFLECTION) begin
      operand_a <= negative_inverse;
      operand_b <= numerator;
      operand_c <= 32'h0;
    end else if (direct_kind == KIND_ERROR) begin
      operand_a <= coefficient;
      operand_b <= numerator;
      operand_c <= error_energy;
    end else if (direct_kind == KIND_MU) begin
      operand_a <= inverse;
      operand_b <= mu_operand;
      operand_c <= 32'h0;
    end else begin
      case (data_tag.kind)
        KIND_NUMERATOR: begin
          operand_a <= normalized_lag;
          operand_b <= scr1_rdata;
          operand_c <= 32'h0;
        end
        KIND_GAMMA: begin
          operand_a <= normalized_lag;
          operand_b <= result;
          operand_c <= 32'h0;
        end
        KIND_SOLUTION: begin
          operand_a <= coefficient;
          operand_b <= scr1_rdata;
          operand_c <= data_tag.flag ? 32'h0 : scr0_rdata;
        end
        KIND_PAIR_SECOND: begin
          operand_a <= coefficient;
          operand_b <= scr1_rdata;
          operand_c <= pair_hold;
        end
        KIND_WEIGHT: begin
          operand_a <= inverse;
          operand_b <= scr1_rdata;
          operand_c <= 32'h0;
        end
        default: begin
          if (swap_issue) begin
            operand_b <= operand_c;
            operand_c <= operand_b;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (data_tag.kind == KIND_PAIR_FIRST) begin
      pair_hold <= scr1_rdata;
    end
  end

  // Multiply and add
  logic [63:0] product;

  dpp_solver_multiplier u_multiplier (
    .clk          (clk),
    .multiplicand (operand_a),
    .multiplier   (operand_b),
    .addend       (operand_c),
    .product      (product)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      multiply1_tag <= '0;
      multiply2_tag <= '0;
      product_tag <= '0;
      shift_tag <= '0;
    end else begin
      multiply1_tag <= issue_tag;
      multiply2_tag <= multiply1_tag;
      product_tag <= multiply2_tag;
      shift_tag <= product_tag;
    end
  end

  // Accumulate both inner products through one adder
  // The 71-bit sums are split at bit 36: the low halves add in the product
  // cycle and the high halves one cycle later with the registered carry.
  logic [35:0] numerator_low;
  logic [35:0] gamma_low;
  logic [34:0] numerator_high;
  logic [34:0] gamma_high;
  logic [36:0] low_sum;
  logic        low_carry;
  logic [27:0] product_high;
  logic [34:0] high_sum;
  logic [42:0] numerator_scaled;
  logic [40:0] gamma_scaled;

  assign low_sum = {1'b0, (product_tag.kind == KIND_GAMMA) ? gamma_low : numerator_low} + {1'b0, product[35:0]};
  assign high_sum = ((shift_tag.kind == KIND_GAMMA) ? gamma_high : numerator_high)
                  + {{7{product_high[27]}}, product_high} + {34'h0, low_carry};
  assign numerator_scaled = {numerator_high, numerator_low[35:28]};
  assign gamma_scaled = {gamma_high, gamma_low[35:30]};

  always_ff @(posedge clk) begin
    low_carry <= low_sum[36];
    product_high <= product[63:36];
  end

  always_ff @(posedge clk) begin
    if (accumulator_clear) begin
      numerator_low <= 36'h0;
      gamma_low <= 36'h0;
    end else if (product_tag.kind == KIND_NUMERATOR) begin
      numerator_low <= low_sum[35:0];
    end else if (product_tag.kind == KIND_GAMMA) begin
      gamma_low <= low_sum[35:0];
    end
  end

  always_ff @(posedge clk) begin
    if (accumulator_clear) begin
      numerator_high <= 35'h0;
      gamma_high <= 35'h0;
    end else if (shift_tag.kind == KIND_NUMERATOR) begin
      numerator_high <= high_sum;
    end else if (shift_tag.kind == KIND_GAMMA) begin
      gamma_high <= high_sum;
    end
  end

  // Scale the sums to the numerator and gamma
  always_ff @(posedge clk) begin
    if (sums_load) begin
      if ((numerator_scaled[42:31] == 12'h000) || (numerator_scaled[42:31] == 12'hfff)) begin
        numerator <= numerator_scaled[31:0];
      end else begin
        numerator <= numerator_scaled[42] ? 32'h8000_0000 : 32'h7fff_ffff;
      end
      if ((gamma_scaled[40:31] == 10'h000) || (gamma_scaled[40:31] == 10'h3ff)) begin
        gamma <= gamma_scaled[31:0];
      end else begin
        gamma <= gamma_scaled[40] ? 32'h8000_0000 : 32'h7fff_ffff;
      end
    end
  end

  // Shift each product to its scale
  logic [5:0]  shift_amount;
  logic [63:0] shifted_product;
  logic [31:0] shift_low;
  logic        shift_sign;
  logic        shift_wide32;
  logic        shift_wide16;

  always_comb begin
    case (product_tag.kind)
      KIND_REFLECTION: shift_amount = 6'd33 - {1'b0, exponent};
      KIND_MU: shift_amount = 6'd31 - {1'b0, exponent};
      KIND_WEIGHT: shift_amount = 6'd47 - {1'b0, exponent};
      default: shift_amount = 6'd28;
    endcase
    shifted_product = $signed(product) >>> shift_amount;
  end

  always_ff @(posedge clk) begin
    shift_low <= shifted_product[31:0];
    shift_sign <= shifted_product[63];
    shift_wide32 <= (shifted_product[63:31] != {33{shifted_product[63]}});
    shift_wide16 <= (shifted_product[63:15] != {49{shifted_product[63]}});
  end

  // Saturate and route each result
  logic [31:0] saturated32;
  logic [15:0] saturated16;
  logic        write_now;
  logic [7:0]  write_addr;

  always_comb begin
    if (shift_wide32) begin
      saturated32 = shift_sign ? 32'h8000_0000 : 32'h7fff_ffff;
    end else begin
      saturated32 = shift_low;
    end
    if (shift_wide16) begin
      saturated16 = shift_sign ? 16'h8000 : 16'h7fff;
    end else begin
      saturated16 = shift_low[15:0];
    end
    write_now = 1'b0;
    write_addr = {1'b0, shift_tag.index};
    case (shift_tag.kind)
      KIND_SOLUTION: begin
        write_now = 1'b1;
        write_addr = {1'b1, shift_tag.index};
      end
      KIND_PREDICTION, KIND_PREDICTION_SWAP, KIND_REFLECTION: begin
        write_now = 1'b1;
      end
      default: begin
        write_now = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == STATE_CLASS_START) begin
      result <= 32'h1000_0000;
    end else if (data_tag.kind == KIND_LOAD) begin
      result <= normalized_lag;
    end else if (write_now) begin
      result <= saturated32;
    end else if (shift_tag.kind == KIND_WEIGHT && shift_tag.index[0]) begin
      result <= {saturated16, weight_low};
    end
  end

  assign scr0_wdata = result;
  assign wgt_wdata = result;

  // Port 0 carries solution reads, result writes and the class's a[0]
  always_ff @(posedge clk) begin
    if (rst) begin
      scr0_en <= 1'b0;
      scr0_we <= 1'b0;
      scr0_addr <= 8'h0;
    end else if (state == STATE_CLASS_START) begin
      scr0_en <= 1'b1;
      scr0_we <= 1'b1;
      scr0_addr <= 8'h0;
    end else if (write_now) begin
      scr0_en <= 1'b1;
      scr0_we <= 1'b1;
      scr0_addr <= write_addr;
    end else begin
      scr0_en <= request_scr0;
      scr0_we <= 1'b0;
      scr0_addr <= request_scr0_addr;
    end
  end

  // Coefficient, error and result events
  always_ff @(posedge clk) begin
    if (shift_tag.kind == KIND_REFLECTION || shift_tag.kind == KIND_MU) begin
      coefficient <= saturated32;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_ORIGIN_WAIT && load_ready) begin
      error_energy <= result;
    end else if (state == STATE_SCALE_WAIT && load_ready) begin
      error_energy <= result;
    end else if (shift_tag.kind == KIND_ERROR) begin
      error_energy <= shift_low;
    end else if (shift_tag.kind == KIND_SOLUTION && last_order && shift_tag.index == center) begin
      error_energy <= saturated32;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_SCALE_WAIT && load_ready) begin
      error_floor <= result[29:0];
    end else if (floor_count != 4'd0) begin
      error_floor <= error_floor >> 1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_ready <= 1'b0;
      reflection_ready <= 1'b0;
      error_ready <= 1'b0;
      mu_ready <= 1'b0;
      reciprocal_start <= 1'b0;
    end else begin
      load_ready <= (data_tag.kind == KIND_LOAD);
      reflection_ready <= (shift_tag.kind == KIND_REFLECTION);
      error_ready <= (shift_tag.kind == KIND_ERROR);
      mu_ready <= (shift_tag.kind == KIND_MU);
      reciprocal_start <= (state == STATE_SCALE_WAIT && load_ready)
                        | (shift_tag.kind == KIND_ERROR)
                        | (shift_tag.kind == KIND_SOLUTION && last_order && shift_tag.index == center);
    end
  end

  // Pack weight pairs into the inactive bank
  always_ff @(posedge clk) begin
    if (shift_tag.kind == KIND_WEIGHT && !shift_tag.index[0]) begin
      weight_low <= saturated16;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wgt_write <= 4'h0;
      wgt_addr <= 9'h0;
    end else if (shift_tag.kind == KIND_WEIGHT && shift_tag.index[0]) begin
      wgt_write <= 4'h1 << channel;
      wgt_addr <= {bank, 8'(class_offset(int'(window_class))) + {2'b00, shift_tag.index[6:1]}};
    end else begin
      wgt_write <= 4'h0;
    end
  end

  // Leave a channel that the host owns alone
  // Once the channel's HOST_OWN bit is set, no weight write and no swap of the
  // class under way reaches it, even if the host gives the channel back before
  // the class ends.
  logic host_took;

  always_ff @(posedge clk) begin
    if (rst) begin
      host_took <= 1'b0;
    end else begin
      host_took <= host_own[channel] | (host_took & (state != STATE_CLASS_START));
    end
  end

  assign wgt_we = host_took ? 4'h0 : (wgt_write & ~host_own);
  assign swap_valid = host_took ? 4'h0 : (swap_request & ~host_own);

  // Count the cycles of each class
  logic [15:0] cycle_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_count <= 16'h0;
      last_cycles <= 32'h0;
    end else begin
      cycle_count <= (next_state == STATE_CLASS_START) ? 16'h0 : cycle_count + 16'h1;
      if (state == STATE_WEIGHT_DRAIN && next_state == STATE_CLASS_END) begin
        last_cycles <= {16'h0, cycle_count + 16'h1};
      end
    end
  end

endmodule
