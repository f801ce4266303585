// -----------------------------------------------------------------------------
// bru_reset_sync.sv  Synchronizer whose test-mode bypass is missing
// -----------------------------------------------------------------------------

// Bad input of tests/test_bench_release.py: test_mode_i is ignored, so a
// release in test mode still waits for both stages and for the edge stage.
module bru_reset_sync (
  input  logic clk_i,
  input  logic rst_ni,
  input  logic test_mode_i,
  output logic rst_no,
  output logic rst_edge_no
);

  logic [1:0] stages;
  logic       edge_q;
  logic       unused_test_mode;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  always_ff @(posedge clk_i) begin
    edge_q <= stages[1];
  end

  assign rst_no           = stages[1];
  assign rst_edge_no      = edge_q;
  assign unused_test_mode = test_mode_i;

endmodule
