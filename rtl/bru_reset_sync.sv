// -----------------------------------------------------------------------------
// bru_reset_sync.sv  Two-stage reset release synchronizer
// -----------------------------------------------------------------------------

module bru_reset_sync (
  input  logic clk_i,
  input  logic rst_ni,
  input  logic test_mode_i,
  output logic rst_no
);

  logic [1:0] stages;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // Test mode hands the pin straight to the flip-flops so that scan controls reset
  assign rst_no = test_mode_i ? rst_ni : stages[1];

endmodule
