// -----------------------------------------------------------------------------
// bru_sram_256x64.sv  256x64 SRAM with A_REN stuck at 1
// -----------------------------------------------------------------------------

// Bad input of tests/test_checkers.py: A_REN is tied high, so every
// write also asserts the read enable.

module bru_sram_256x64 (
  input  logic        clk_i,
  input  logic        scan_en_i,
  input  logic        cs_i,
  input  logic        we_i,
  input  logic [7:0]  addr_i,
  input  logic [63:0] wdata_i,
  input  logic [63:0] wmask_i,
  output logic [63:0] rdata_o
);

  logic [63:0] macro_dout;
  logic        macro_enable;
  logic        read_done;
  logic        capture_clk;

  // Macro
  assign macro_enable = cs_i & ~scan_en_i;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk_i),
    .A_MEN       (macro_enable),
    .A_WEN       (we_i),
    .A_REN       (1'b1),
    .A_ADDR      (addr_i),
    .A_DIN       (wdata_i),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (wmask_i),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // Capture register
  // The macro output is registered with no logic in front, because the slow
  // corner leaves about 1.3 ns after the access time.
  always_ff @(posedge clk_i) begin
    read_done <= macro_enable & ~we_i;
  end

  bru_clock_gate u_capture_gate (
    .clk_i     (clk_i),
    .en_i      (read_done),
    .test_en_i (scan_en_i),
    .gclk_o    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rdata_o <= macro_dout;
  end

endmodule
