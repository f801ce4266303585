// -----------------------------------------------------------------------------
// bru_schedule_check.sv  Slot phases of the RAM accesses
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module bru_schedule_check (
  input logic       clk_i,
  input logic       rst_ni,
  input logic [4:0] phase_i,
  input logic       short_enable_i,
  input logic       short_write_i,
  input logic       delay_enable_i,
  input logic       delay_write_i,
  input logic       stats_enable_i,
  input logic       stats_write_i
);

  import bru_check_pkg::fail;

  // Output reads use the phase X of their PRI, which lies in 9 to 25
  localparam int OUTPUT_FIRST = 9;
  localparam int OUTPUT_LAST  = 25;

  function automatic bit output_phase(input logic [4:0] phase);
    return int'(phase) >= OUTPUT_FIRST && int'(phase) <= OUTPUT_LAST;
  endfunction

  // Phases of Block Specification, section 4.2
  always @(posedge clk_i) begin
    if (rst_ni) begin
      if (short_enable_i && !(short_write_i ? phase_i == 5'd27 : (phase_i == 5'd4 || output_phase(phase_i)))) begin
        fail("ram_schedule", $realtime,
             $sformatf("short sweep RAM %0s at phase %0d (Block Specification, section 4.2)",
                       short_write_i ? "write" : "read", phase_i));
      end
      if (delay_enable_i && !(delay_write_i ? phase_i == 5'd8 : output_phase(phase_i))) begin
        fail("ram_schedule", $realtime,
             $sformatf("delay RAM %0s at phase %0d (Block Specification, section 4.2)",
                       delay_write_i ? "write" : "read", phase_i));
      end
      if (stats_enable_i && !(stats_write_i ? phase_i == 5'd14 : phase_i == 5'd4)) begin
        fail("ram_schedule", $realtime,
             $sformatf("statistics RAM %0s at phase %0d (Block Specification, section 4.2)",
                       stats_write_i ? "write" : "read", phase_i));
      end

      // S[g] and statistics entry g are read together, for a window gate
      if (phase_i == 5'd4 && (short_enable_i && !short_write_i) != (stats_enable_i && !stats_write_i)) begin
        fail("gate_read_pair", $realtime,
             $sformatf("phase 4 reads: short sweep RAM %b, statistics RAM %b (Block Specification, section 4.2)",
                       short_enable_i && !short_write_i, stats_enable_i && !stats_write_i));
      end
    end
  end

endmodule
