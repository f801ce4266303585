// -----------------------------------------------------------------------------
// bru_sweep_check.sv  Sweep framing and short compressor rules
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module bru_sweep_check (
  input logic clk_i,
  input logic rst_ni,
  input logic long_start_i,
  input logic input_end_i,
  input logic long_open_i,
  input logic short_start_i,
  input logic in_noise_i
);

  import bru_check_pkg::fail;

  // Long sweep in progress
  // A claimed long sweep runs from its first beat to the end of its PRI's
  // input, padding included (Interface Specification, sections 3.2 and 6).
  logic long_sweep;
  logic reset_seen;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      long_sweep <= 1'b0;
    end else if (long_start_i) begin
      long_sweep <= 1'b1;
    end else if (input_end_i) begin
      long_sweep <= 1'b0;
    end
  end

  always_ff @(posedge clk_i) begin
    reset_seen <= !rst_ni;
  end

  // Rules
  always @(posedge clk_i) begin
    if (rst_ni) begin
      if (long_open_i !== long_sweep) begin
        fail("long_open_span", $realtime,
             $sformatf("long_open_o is %b, a long sweep is %0s (Interface Specification, sections 3.2 and 6)",
                       long_open_i, long_sweep ? "open or padding" : "not open"));
      end
      if (short_start_i !== 1'b0 && (long_sweep || long_start_i)) begin
        fail("short_quiet_in_long", $realtime,
             "short compressor started in a long slot (Block Specification, sections 3.2 and 9)");
      end
    end

    // Every sweep opens with its noise gates, and a reset closes the open
    // sweep (Interface Specification, sections 3.2 and 9)
    if (!rst_ni && reset_seen && in_noise_i !== 1'b1) begin
      fail("in_noise_reset", $realtime,
           $sformatf("in_noise is %b during reset, not set for the next sweep's noise gates", in_noise_i));
    end
  end

endmodule
