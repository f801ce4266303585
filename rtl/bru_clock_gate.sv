// -----------------------------------------------------------------------------
// bru_clock_gate.sv  Clock gate on the kit latch cell
// -----------------------------------------------------------------------------

module bru_clock_gate (
  input  logic clk_i,
  input  logic en_i,
  input  logic test_en_i,
  output logic gclk_o
);

  sg13g2_slgcp_1 u_cell (
    .GCLK (gclk_o),
    .GATE (en_i),
    .CLK  (clk_i),
    .SCE  (test_en_i)
  );

endmodule
