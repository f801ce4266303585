// -----------------------------------------------------------------------------
// bru_reset_sync.sv  Synchronizer whose test-mode bypass is missing
// -----------------------------------------------------------------------------

// Bad input of tests/test_bench_release.py: test_mode_i is ignored, so a
// release in test mode still waits for both stages.
module bru_reset_sync (
  input  logic clk_i,
  input  logic rst_ni,
  input  logic test_mode_i,
  output logic rst_no
);

  logic [1:0] stages;
  logic       unused_test_mode;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  assign rst_no           = stages[1];
  assign unused_test_mode = test_mode_i;

endmodule
