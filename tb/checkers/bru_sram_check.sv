// -----------------------------------------------------------------------------
// bru_sram_check.sv  Pin rules of one SRAM wrapper
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module bru_sram_check (
  input logic clk_i,
  input logic macro_clk_i,
  input logic enable_i,
  input logic read_i,
  input logic write_i,
  input logic capture_en_i
);

  import bru_check_pkg::fail;

  string name;

  initial begin
    name = $sformatf("%m");
  end

  // Clock pin
  // The macro samples its pins at the rising edge of clk_i, like every
  // flip-flop (Block Specification, sections 4.1 and 10).
  always @(posedge macro_clk_i) begin
    if (clk_i !== 1'b1) begin
      fail("sram_clock_edge", $realtime, $sformatf("%s: A_CLK rose while clk_i is %b", name, clk_i));
    end
  end

  always @(negedge macro_clk_i) begin
    if (clk_i !== 1'b0) begin
      fail("sram_clock_edge", $realtime, $sformatf("%s: A_CLK fell while clk_i is %b", name, clk_i));
    end
  end

  // Access and capture
  logic primed = 1'b0;
  logic read_before = 1'b0;

  always @(posedge clk_i) begin
    if (enable_i === 1'b1 && read_i !== ~write_i) begin
      fail("sram_one_access", $realtime,
           $sformatf("%s: A_MEN high with A_REN %b and A_WEN %b (Block Specification, section 4.1)",
                     name, read_i, write_i));
    end

    // The capture gate opens in the cycle after a read and in no other, so
    // the capture register holds its word between reads (Block
    // Specification, sections 4.1 and 9)
    if (primed && capture_en_i !== read_before) begin
      fail("sram_capture_gate", $realtime,
           $sformatf("%s: capture gate enable %b, read in the cycle before %b", name, capture_en_i, read_before));
    end

    primed      <= 1'b1;
    read_before <= enable_i === 1'b1 && read_i === 1'b1 && write_i !== 1'b1;
  end

endmodule
