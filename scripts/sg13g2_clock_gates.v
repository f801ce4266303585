// -----------------------------------------------------------------------------
// sg13g2_clock_gates.v  Zero-delay models of the kit clock gates
// -----------------------------------------------------------------------------

// Yosys builds the other cell models from Liberty, which describes these two
// by a state table that it does not read.

module sg13g2_lgcp_1 (GCLK, CLK, GATE);
  output GCLK;
  input  CLK;
  input  GATE;
  reg    enable;

  always @(CLK or GATE)
    if (!CLK)
      enable = GATE;

  assign GCLK = CLK & enable;
endmodule

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input  GATE;
  input  CLK;
  input  SCE;
  reg    enable;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
