// ==============================================================================
//  faulty_netlist.v        inferred clock gate and a checker register
// ==============================================================================

module \bru_clock_gate$bru.u_gate (clk_i, en_i, test_en_i, gclk_o);
  input clk_i;
  input en_i;
  input test_en_i;
  output gclk_o;
  sg13g2_slgcp_1 u_cell (.CLK(clk_i), .GATE(en_i), .SCE(test_en_i), .GCLK(gclk_o));
endmodule

module bru(clk_i, en_i, d_i, q_o);
  input clk_i;
  input en_i;
  input d_i;
  output q_o;
  wire gclk;
  wire wrapped_clk;
  \bru_clock_gate$bru.u_gate  u_gate (.clk_i(clk_i), .en_i(en_i), .test_en_i(1'b0), .gclk_o(wrapped_clk));
  sg13g2_lgcp_1 \q_o$_DFFE_PP_$gate  (.CLK(clk_i), .GATE(en_i), .GCLK(gclk));
  sg13g2_dfrbpq_1 \q_o$_DFFE_PP_  (.CLK(gclk), .D(d_i), .RESET_B(1'b1), .Q(q_o));
endmodule
