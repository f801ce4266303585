// -----------------------------------------------------------------------------
// bru_delay_check.sv  Delay RAM write slot kept free of output reads
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module bru_delay_check (
  input logic       clk_i,
  input logic       rst_ni,
  input logic [4:0] phase_i,
  input logic       read_request_i,
  input logic [7:0] read_addr_i,
  input logic       write_slot_i,
  input logic       write_due_i
);

  import bru_check_pkg::fail;

  // The sequencer decides each access a cycle ahead. In the cycle that
  // decides the long bin write, the write takes the port even when no bin is
  // due, so an output read requested there never reaches the macro and the
  // blend takes a stale long bin. Read phase X must avoid phase 8 (Block
  // Specification, section 4.2).
  always @(posedge clk_i) begin
    if (rst_ni && read_request_i && write_slot_i) begin
      fail("delay_read_write", $realtime,
           $sformatf("delay RAM read of bin %0d requested for phase %0d, its write phase (bin write %0s)",
                     read_addr_i, phase_i + 5'd1, write_due_i ? "due" : "not due"));
    end
  end

endmodule
