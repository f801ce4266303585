// -----------------------------------------------------------------------------
// reset_xsim_gate.sv  Clock gate wrapper that closes on an unknown enable
// -----------------------------------------------------------------------------

// Stands in for rtl/bru_clock_gate.sv in the reset simulation only. Verilog takes
// a clock going from 0 to x as a rising edge, so an unknown enable would load
// known values into registers that silicon might never clock. The gate is held
// closed instead, so those registers keep their unknown state, and an unknown
// enable after the release is an error of its own.

module bru_clock_gate (
  input  logic clk_i,
  input  logic en_i,
  input  logic test_en_i,
  output logic gclk_o
);

  logic known_enable;
  logic known_test_enable;

  assign known_enable = (en_i === 1'b1);
  assign known_test_enable = (test_en_i === 1'b1);

  sg13g2_slgcp_1 u_cell (
    .GCLK (gclk_o),
    .GATE (known_enable),
    .CLK  (clk_i),
    .SCE  (known_test_enable)
  );

  always @(posedge clk_i) begin
    if (reset_xsim_tb.released && (en_i !== 1'b0 && en_i !== 1'b1 || test_en_i !== 1'b0 && test_en_i !== 1'b1)) begin
      reset_xsim_tb.report($sformatf("clock gate %m has enable %b, test enable %b", en_i, test_en_i));
    end
  end

endmodule
