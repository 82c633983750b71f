// Front end baseline accumulator
module dpp_front_end_baseline #(
  parameter int WIDTH = 16
) (
  input  logic                    clk,
  input  logic                    clear,
  input  logic                    update,
  input  logic [3:0]              shift,
  input  logic [14:0]             low_mask,
  input  logic signed [WIDTH-1:0] sample,
  output logic signed [WIDTH-1:0] level_floor
);

  logic signed [WIDTH+7:0] level;
  logic signed [WIDTH+7:0] target;
  logic signed [WIDTH+7:0] target_shifted;
  logic signed [WIDTH+7:0] level_shifted;
  logic                    round_carry;

  // Move the level toward the sample by a power-of-two fraction
  // The update B + ((X - B) >>> s) is computed as
  // B + (X >>> s) + ~(B >>> s) + c, where c is the carry out of the s low
  // bits of X - B. This keeps a single carry chain in the loop through B.
  // The level stays between its old value and the sample, so the sum fits
  // the level's width.
  assign target = {sample, 8'h00};
  assign target_shifted = target >>> shift;
  assign level_shifted = level >>> shift;
  assign round_carry = (target[14:0] & low_mask) >= (level[14:0] & low_mask);

  always_ff @(posedge clk) begin
    if (clear) begin
      level <= '0;
    end else if (update) begin
      level <= level + target_shifted + ~level_shifted + (WIDTH+8)'(round_carry);
    end
  end

  // Take the integer part of the level
  assign level_floor = level[WIDTH+7:8];

endmodule
