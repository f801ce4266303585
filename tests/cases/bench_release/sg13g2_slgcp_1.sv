// -----------------------------------------------------------------------------
// sg13g2_slgcp_1.sv  Behavioural clock gate for the bench build of the test
// -----------------------------------------------------------------------------

// Latch open while the clock is low, output the clock ANDed with the latch
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
