// Solver scratch memory
module dpp_sram_256x32 (
  input  logic        clk,
  input  logic        p0_en,
  input  logic        p0_we,
  input  logic [7:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic        p1_en,
  input  logic [7:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  logic [31:0] dout0;
  logic [31:0] dout1;
  logic        p0_read;
  logic        p1_read;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~p0_en),
    .web0   (~p0_we),
    .wmask0 (4'hf),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (~p1_en),
    .addr1  (p1_addr),
    .dout1  (dout1)
  );

  // Capture read data at the macro pins
  // The macro drives dout after the falling edge, so each capture register
  // has half a cycle and sits beside the data pins.
  always_ff @(posedge clk) begin
    p0_read <= p0_en & ~p0_we;
    p1_read <= p1_en;
  end

  always_ff @(posedge clk) begin
    if (p0_read) begin
      p0_rdata <= dout0;
    end
    if (p1_read) begin
      p1_rdata <= dout1;
    end
  end

endmodule
