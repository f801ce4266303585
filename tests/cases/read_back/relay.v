module relay (clk_i, rst_ni, data_i, data_o);
  input clk_i;
  input rst_ni;
  input data_i;
  output data_o;
  wire launch_q;
  wire middle;
  sg13g2_dfrbpq_1 launch (.CLK(clk_i), .RESET_B(rst_ni), .D(data_i), .Q(launch_q));
  sg13g2_buf_1 buffer (.A(launch_q), .X(middle));
  sg13g2_dfrbpq_1 capture (.CLK(clk_i), .RESET_B(rst_ni), .D(middle), .Q(data_o));
endmodule
