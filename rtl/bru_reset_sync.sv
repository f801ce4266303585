// -----------------------------------------------------------------------------
// bru_reset_sync.sv  Two-stage reset release synchronizer
// -----------------------------------------------------------------------------
// rst_no is asserted with rst_ni and released two rising edges after it. It
// resets the registers behind the ports, which must not take a transfer in
// reset. rst_edge_no follows rst_no one rising edge later, so that it is
// asserted and released only at a rising edge of clk_i. It resets every
// other register and closes the SRAM enables, so that no SRAM pin moves
// between clock edges when rst_ni falls.

module bru_reset_sync (
  input  logic clk_i,
  input  logic rst_ni,
  input  logic test_mode_i,
  output logic rst_no,
  output logic rst_edge_no
);

  logic [1:0] stages;
  logic       edge_q;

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

  // Test mode hands the pin straight to the flip-flops so that scan controls reset
  assign rst_no      = test_mode_i ? rst_ni : stages[1];
  assign rst_edge_no = test_mode_i ? rst_ni : edge_q;

endmodule
