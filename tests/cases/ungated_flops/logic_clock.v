// Hand-written gate netlist: a clock made by an AND gate
module top(clk_i, en_i, d_i, q_o);
  input clk_i;
  input en_i;
  input d_i;
  output q_o;
  wire glitchy_clk;
  sg13g2_and2_1 u_and (
    .A(clk_i),
    .B(en_i),
    .X(glitchy_clk)
  );
  sg13g2_dfrbpq_1 \q_reg  (
    .CLK(glitchy_clk),
    .D(d_i),
    .Q(q_o),
    .RESET_B(1'h1)
  );
endmodule
