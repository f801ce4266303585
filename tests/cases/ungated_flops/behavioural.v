// Hand-written netlist that is still behavioural
module top(clk_i, d_i, q_o);
  input clk_i;
  input d_i;
  output reg q_o;
  always @(posedge clk_i)
    q_o <= d_i;
endmodule
