// -----------------------------------------------------------------------------
// bru_pin_check.sv  Coefficient RAM pins move only at clock edges
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module bru_pin_check (
  input logic        clk_i,
  input logic        test_mode_i,
  input logic        enable_i,
  input logic        write_i,
  input logic        read_i,
  input logic [5:0]  address_i,
  input logic [63:0] mask_i,
  input logic [63:0] data_i
);

  import bru_check_pkg::fail;

  string   name;
  realtime edge_time = -1.0;

  initial begin
    name = $sformatf("%m");
  end

  always @(posedge clk_i) begin
    edge_time = $realtime;
  end

  // An input pin of the macro may change only in the time step of a rising
  // edge of clk_i, also when rst_ni falls between edges, since a change
  // between edges falls in the setup or hold window of an edge (Block
  // Specification, section 7). The values of time 0 are the start state. A
  // test reset reaches the registers directly and is applied with the clock
  // stopped (Interface Specification, section 10.4), so test mode is left out.
  always @(enable_i or write_i or read_i or address_i or mask_i or data_i) begin
    if ($realtime > 0.0 && $realtime != edge_time && test_mode_i !== 1'b1) begin
      fail("sram_pin_edge", $realtime,
           $sformatf("%s: A_MEN %b A_WEN %b A_REN %b A_ADDR %0d changed %0.3f ns after the last rising edge",
                     name, enable_i, write_i, read_i, address_i, $realtime - edge_time));
    end
  end

endmodule
