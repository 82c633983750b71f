// Solver multiply-add pipeline
module dpp_solver_multiplier (
  input  logic        clk,
  input  logic [31:0] multiplicand,
  input  logic [31:0] multiplier,
  input  logic [31:0] addend,
  output logic [63:0] product
);

  // Sign-extension constant of the eleven Booth rows and the addend row
  // Each row's sign bit is entered inverted, and this constant takes away the
  // weight that the inversion adds, so no row needs sign-extension bits.
  function automatic logic [63:0] sign_constant();
    logic [63:0] sum;
    sum = 64'h0;
    for (int j = 0; j < 11; j++) begin
      sum = sum - (64'h1 << (34 + 3 * j));
    end
    sum = sum - (64'h1 << 59);
    return sum;
  endfunction

  // Multiples of the multiplicand
  logic [34:0] single;
  logic [34:0] triple;

  assign single = {{3{multiplicand[31]}}, multiplicand};
  assign triple = single + {single[33:0], 1'b0};

  // Radix-8 Booth digits of the sign-extended multiplier
  logic [32:0] extended;
  logic [10:0] digit_one;
  logic [10:0] digit_two;
  logic [10:0] digit_three;
  logic [10:0] digit_four;
  logic [10:0] digit_negative;

  assign extended = {multiplier[31], multiplier};

  always_comb begin
    for (int j = 0; j < 11; j++) begin
      logic [3:0] bits;
      logic [2:0] magnitude;
      bits = {extended[3 * j + 2], extended[3 * j + 1], extended[3 * j], (j == 0) ? 1'b0 : extended[3 * j - 1]};
      case (bits)
        4'b0001, 4'b0010, 4'b1101, 4'b1110: magnitude = 3'd1;
        4'b0011, 4'b0100, 4'b1011, 4'b1100: magnitude = 3'd2;
        4'b0101, 4'b0110, 4'b1001, 4'b1010: magnitude = 3'd3;
        4'b0111, 4'b1000: magnitude = 3'd4;
        default: magnitude = 3'd0;
      endcase
      digit_one[j] = (magnitude == 3'd1);
      digit_two[j] = (magnitude == 3'd2);
      digit_three[j] = (magnitude == 3'd3);
      digit_four[j] = (magnitude == 3'd4);
      digit_negative[j] = bits[3];
    end
  end

  // Partial product rows
  logic [63:0] rows [13];

  always_comb begin
    for (int j = 0; j < 11; j++) begin
      logic [34:0] magnitude;
      logic [34:0] partial;
      logic [63:0] row;
      magnitude = ({35{digit_one[j]}} & single)
                | ({35{digit_two[j]}} & {single[33:0], 1'b0})
                | ({35{digit_three[j]}} & triple)
                | ({35{digit_four[j]}} & {single[32:0], 2'b00});
      partial = magnitude ^ {35{digit_negative[j]}};
      row = {29'h0, ~partial[34], partial[33:0]} << (3 * j);
      // Carry in the previous row's negation below this row's lowest bit
      if (j > 0) begin
        row[3 * j - 3] = digit_negative[j - 1];
      end
      rows[j] = row;
    end
    rows[11] = {4'h0, ~addend[31], addend[30:0], 28'h0};
    rows[12] = sign_constant();
    rows[12][30] = digit_negative[10];
  end

  // Reduce thirteen rows to three
  logic [63:0] level1 [9];
  logic [63:0] level2 [6];
  logic [63:0] level3 [4];
  logic [63:0] level4 [3];

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      level1[2 * g] = rows[3 * g] ^ rows[3 * g + 1] ^ rows[3 * g + 2];
      level1[2 * g + 1] = ((rows[3 * g] & rows[3 * g + 1]) | (rows[3 * g] & rows[3 * g + 2]) | (rows[3 * g + 1] & rows[3 * g + 2])) << 1;
    end
    level1[8] = rows[12];
    for (int g = 0; g < 3; g++) begin
      level2[2 * g] = level1[3 * g] ^ level1[3 * g + 1] ^ level1[3 * g + 2];
      level2[2 * g + 1] = ((level1[3 * g] & level1[3 * g + 1]) | (level1[3 * g] & level1[3 * g + 2]) | (level1[3 * g + 1] & level1[3 * g + 2])) << 1;
    end
    for (int g = 0; g < 2; g++) begin
      level3[2 * g] = level2[3 * g] ^ level2[3 * g + 1] ^ level2[3 * g + 2];
      level3[2 * g + 1] = ((level2[3 * g] & level2[3 * g + 1]) | (level2[3 * g] & level2[3 * g + 2]) | (level2[3 * g + 1] & level2[3 * g + 2])) << 1;
    end
    level4[0] = level3[0] ^ level3[1] ^ level3[2];
    level4[1] = ((level3[0] & level3[1]) | (level3[0] & level3[2]) | (level3[1] & level3[2])) << 1;
    level4[2] = level3[3];
  end

  // Stage 1 register: three rows
  logic [63:0] stage1_rows [3];

  always_ff @(posedge clk) begin
    stage1_rows <= level4;
  end

  // Stage 2: last compression and the low half of the final sum
  logic [63:0] final_sum;
  logic [63:0] final_carry;
  logic [32:0] low_sum;
  logic [31:0] stage2_low;
  logic        stage2_carry;
  logic [31:0] stage2_sum_high;
  logic [31:0] stage2_carry_high;

  always_comb begin
    final_sum = stage1_rows[0] ^ stage1_rows[1] ^ stage1_rows[2];
    final_carry = ((stage1_rows[0] & stage1_rows[1]) | (stage1_rows[0] & stage1_rows[2]) | (stage1_rows[1] & stage1_rows[2])) << 1;
    low_sum = {1'b0, final_sum[31:0]} + {1'b0, final_carry[31:0]};
  end

  always_ff @(posedge clk) begin
    stage2_low <= low_sum[31:0];
    stage2_carry <= low_sum[32];
    stage2_sum_high <= final_sum[63:32];
    stage2_carry_high <= final_carry[63:32];
  end

  // Stage 3: high half of the final sum
  always_ff @(posedge clk) begin
    product[31:0] <= stage2_low;
    product[63:32] <= stage2_sum_high + stage2_carry_high + {31'h0, stage2_carry};
  end

endmodule
