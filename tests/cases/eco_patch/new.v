// q1 now takes q0 ^ c, and a new register q2 takes !(a & b)
module bru(clk_i, a_i, b_i, c_i, q_o);
  input clk_i;
  input a_i;
  input b_i;
  input c_i;
  output q_o;
  wire n_nand;
  wire n_inv;
  wire n_xor;
  wire q0;
  wire q1;
  wire q2;
  wire tie;
  sg13g2_tiehi u_tie (.L_HI(tie));
  sg13g2_nand2_1 g1 (.A(a_i), .B(b_i), .Y(n_nand));
  sg13g2_inv_1 g2 (.A(n_nand), .Y(n_inv));
  sg13g2_xor2_1 g3 (.A(q0), .B(c_i), .X(n_xor));
  sg13g2_dfrbpq_1 \q0$_DFF_P_ (.CLK(clk_i), .D(n_inv), .Q(q0), .RESET_B(tie));
  sg13g2_dfrbpq_1 \q1$_DFF_P_ (.CLK(clk_i), .D(n_xor), .Q(q1), .RESET_B(tie));
  sg13g2_dfrbpq_1 \q2$_DFF_P_ (.CLK(clk_i), .D(n_nand), .Q(q2), .RESET_B(tie));
  assign q_o = q1;
endmodule
