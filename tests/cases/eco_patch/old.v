// Two registers: q0 takes a & b, q1 takes q0 | c
module bru(clk_i, a_i, b_i, c_i, q_o);
  input clk_i;
  input a_i;
  input b_i;
  input c_i;
  output q_o;
  wire n_and;
  wire n_or;
  wire q0;
  wire q1;
  wire tie;
  sg13g2_tiehi u_tie (.L_HI(tie));
  sg13g2_and2_1 u_and (.A(a_i), .B(b_i), .X(n_and));
  sg13g2_or2_1 u_or (.A(q0), .B(c_i), .X(n_or));
  sg13g2_dfrbpq_1 \q0$_DFF_P_ (.CLK(clk_i), .D(n_and), .Q(q0), .RESET_B(tie));
  sg13g2_dfrbpq_1 \q1$_DFF_P_ (.CLK(clk_i), .D(n_or), .Q(q1), .RESET_B(tie));
  assign q_o = q1;
endmodule
