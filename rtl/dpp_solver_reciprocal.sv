// Solver restoring reciprocal
module dpp_solver_reciprocal (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [30:0] divisor,
  output logic [4:0]  leading_zeros,
  output logic        busy,
  output logic [4:0]  exponent,
  output logic [30:0] quotient
);

  // Normalize the divisor
  // The dividend 2**61 - 1 divided by the divisor shifted up to bit 30 equals
  // 2**(61 - exponent) - 1 divided by the divisor itself, so no shifter is
  // needed: the first remainder is the ones below the divisor's top bit.
  logic [30:0] below_top;

  always_comb begin
    leading_zeros = 5'd30;
    below_top = 31'h0;
    for (int b = 0; b < 31; b++) begin
      if (divisor[b]) begin
        leading_zeros = 5'(30 - b);
        below_top = 31'((32'h1 << b) - 1);
      end
    end
  end

  // Find one quotient bit a cycle
  logic [30:0] remainder;
  logic [4:0]  count;
  logic        running;
  logic [31:0] trial;

  // The remainder stays below the divisor, so the trial difference lies
  // within a signed 32-bit word and its sign bit is the borrow.
  assign trial = {remainder, 1'b1} - {1'b0, divisor};
  assign busy = running | start;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      count <= 5'd0;
      exponent <= 5'd0;
    end else if (start) begin
      running <= 1'b1;
      count <= 5'd30;
      exponent <= leading_zeros;
    end else if (running) begin
      running <= (count != 5'd0);
      count <= count - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= below_top;
    end else if (running) begin
      remainder <= trial[31] ? {remainder[29:0], 1'b1} : trial[30:0];
      quotient <= {quotient[29:0], ~trial[31]};
    end
  end

endmodule
