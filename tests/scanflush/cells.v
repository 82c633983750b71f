// Cells missing from the Liberty models

// Clock gate with test enable, latched while CLK is low
module sky130_fd_sc_hd__sdlclkp_1 (CLK, GATE, SCE, GCLK);
  input CLK;
  input GATE;
  input SCE;
  output GCLK;
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__sdlclkp_2 (CLK, GATE, SCE, GCLK);
  input CLK;
  input GATE;
  input SCE;
  output GCLK;
  sky130_fd_sc_hd__sdlclkp_1 gate (.CLK(CLK), .GATE(GATE), .SCE(SCE), .GCLK(GCLK));
endmodule

module sky130_fd_sc_hd__sdlclkp_4 (CLK, GATE, SCE, GCLK);
  input CLK;
  input GATE;
  input SCE;
  output GCLK;
  sky130_fd_sc_hd__sdlclkp_1 gate (.CLK(CLK), .GATE(GATE), .SCE(SCE), .GCLK(GCLK));
endmodule

// Physical-only cells
module sky130_fd_sc_hd__tapvpwrvgnd_1 ();
endmodule

module sky130_fd_sc_hd__fill_1 ();
endmodule

module sky130_fd_sc_hd__fill_2 ();
endmodule

module sky130_fd_sc_hd__fill_4 ();
endmodule

module sky130_fd_sc_hd__fill_8 ();
endmodule
