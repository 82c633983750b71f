// Clock gate
module dpp_clock_gate (
  input  logic clk,
  input  logic rst,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  // Keep the clock running during reset so that gated flops see it
  sky130_fd_sc_hd__sdlclkp_1 u_cell (
    .CLK  (clk),
    .GATE (en | rst),
    .SCE  (test_en),
    .GCLK (gclk)
  );

endmodule
