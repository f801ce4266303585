// -----------------------------------------------------------------------------
// bru_operand_check.sv  Held operands and idle gates of a multiplier
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

// An operand group may change only at an edge that follows an event by
// 1 to SPAN cycles, and each gate may open only within GATE_SPAN cycles of one.
module bru_operand_check #(
  parameter string NAME      = "",
  parameter int    WIDTH     = 64,
  parameter int    SPAN      = 3,
  parameter int    GATES     = 1,
  parameter int    GATE_SPAN = 8
) (
  input logic             clk_i,
  input logic             rst_ni,
  input logic             event_i,
  input logic [WIDTH-1:0] operands_i,
  input logic [GATES-1:0] gate_enables_i
);

  import bru_check_pkg::fail;

  localparam int DEPTH = (SPAN > GATE_SPAN) ? SPAN : GATE_SPAN;

  logic [DEPTH:1]   history = '0;
  logic             primed = 1'b0;
  logic [WIDTH-1:0] operands_before;

  always @(posedge clk_i) begin
    if (rst_ni && primed) begin
      if (operands_i !== operands_before && !(|history[SPAN:1])) begin
        fail("operands_held", $realtime,
             $sformatf("%s operands changed outside their cycles (Block Specification, section 9)", NAME));
      end
      if ((|gate_enables_i) && !event_i && !(|history[GATE_SPAN:1])) begin
        fail("datapath_gates_idle", $realtime,
             $sformatf("%s gates %b open with no work (Block Specification, section 9)", NAME, gate_enables_i));
      end
    end
    primed          <= rst_ni;
    history         <= {history[DEPTH-1:1], event_i === 1'b1};
    operands_before <= operands_i;
  end

endmodule
