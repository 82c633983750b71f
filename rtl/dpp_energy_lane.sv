// Energy multiply lane
module dpp_energy_lane #(
  parameter int WIDTH = 39
) (
  input  logic             clk,
  input  logic [15:0]      sample,
  input  logic [15:0]      weight,
  input  logic             operand_valid,
  output logic [WIDTH-1:0] product_sum,
  output logic [WIDTH-1:0] product_carry
);

  // Sign-extension constant of the eight Booth rows
  // Each row's sign bit is entered inverted, and the constant takes away
  // the weight that the inversion adds.
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] sum;
    sum = '0;
    for (int j = 0; j < 8; j++) begin
      sum = sum - (WIDTH'(1) << (16 + 2 * j));
    end
    return sum;
  endfunction

  // Register the operands beside the lane
  // A step without a sample enters a zero sample, so that the accumulator
  // adds a zero product.
  logic [15:0] sample_operand;
  logic [15:0] weight_operand;

  always_ff @(posedge clk) begin
    sample_operand <= operand_valid ? sample : 16'h0000;
    weight_operand <= weight;
  end

  // Booth digits of the weight
  logic [7:0] digit_one;
  logic [7:0] digit_two;
  logic [7:0] digit_negative;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic high;
      logic middle;
      logic low;
      high = weight_operand[2 * j + 1];
      middle = weight_operand[2 * j];
      low = (j == 0) ? 1'b0 : weight_operand[2 * j - 1];
      digit_one[j] = middle ^ low;
      digit_two[j] = (high & ~middle & ~low) | (~high & middle & low);
      digit_negative[j] = high;
    end
  end

  // Partial product rows
  logic [WIDTH-1:0] rows [9];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [16:0]      magnitude;
      logic [16:0]      partial;
      logic [WIDTH-1:0] row;
      magnitude = ({17{digit_one[j]}} & {sample_operand[15], sample_operand})
                | ({17{digit_two[j]}} & {sample_operand, 1'b0});
      partial = magnitude ^ {17{digit_negative[j]}};
      row = WIDTH'({~partial[16], partial[15:0]}) << (2 * j);
      if (j > 0) begin
        row[2 * j - 2] = digit_negative[j - 1];
      end
      rows[j] = row;
    end
    rows[8] = sign_constant();
    rows[8][14] = digit_negative[7];
  end

  // Reduce the nine rows to a sum and a carry
  logic [WIDTH-1:0] level1 [6];
  logic [WIDTH-1:0] level2 [4];
  logic [WIDTH-1:0] level3 [3];

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      level1[2 * g] = rows[3 * g] ^ rows[3 * g + 1] ^ rows[3 * g + 2];
      level1[2 * g + 1] = ((rows[3 * g] & rows[3 * g + 1]) | (rows[3 * g] & rows[3 * g + 2]) | (rows[3 * g + 1] & rows[3 * g + 2])) << 1;
    end
    for (int g = 0; g < 2; g++) begin
      level2[2 * g] = level1[3 * g] ^ level1[3 * g + 1] ^ level1[3 * g + 2];
      level2[2 * g + 1] = ((level1[3 * g] & level1[3 * g + 1]) | (level1[3 * g] & level1[3 * g + 2]) | (level1[3 * g + 1] & level1[3 * g + 2])) << 1;
    end
    level3[0] = level2[0] ^ level2[1] ^ level2[2];
    level3[1] = ((level2[0] & level2[1]) | (level2[0] & level2[2]) | (level2[1] & level2[2])) << 1;
    level3[2] = level2[3];
  end

  // Hold the product in carry-save form
  // The rows are kept at the accumulator's width, so the sum and the carry
  // add up to the signed product without a sign extension.
  always_ff @(posedge clk) begin
    product_sum <= level3[0] ^ level3[1] ^ level3[2];
    product_carry <= ((level3[0] & level3[1]) | (level3[0] & level3[2]) | (level3[1] & level3[2])) << 1;
  end

endmodule
