// -----------------------------------------------------------------------------
// bru_reset_sync.sv  Synchronizer whose edge reset follows rst_ni at once
// -----------------------------------------------------------------------------

// Bad input of tests/test_checkers.py: rst_edge_no is rst_no, as in release
// 1.4, so a reset asserted between clock edges clears the registers behind
// the coefficient RAM's pins and closes its enable in mid-cycle.
module bru_reset_sync (
  input  logic clk_i,
  input  logic rst_ni,
  input  logic test_mode_i,
  output logic rst_no,
  output logic rst_edge_no
);

  logic [1:0] stages;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  assign rst_no      = test_mode_i ? rst_ni : stages[1];
  assign rst_edge_no = rst_no;

endmodule
