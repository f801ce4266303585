// Hand-written gate netlist: three gated, three ungated flip-flops
module unit(clk_i, rst_ni, en_i, d_i, q_o);
  input clk_i;
  input rst_ni;
  input en_i;
  input [1:0] d_i;
  output [1:0] q_o;
  wire gclk;
  wire gclk_buffered;
  sg13g2_slgcp_1 u_gate (
    .CLK(clk_i),
    .GATE(en_i),
    .SCE(1'h0),
    .GCLK(gclk)
  );
  sg13g2_buf_4 u_leaf (
    .A(gclk),
    .X(gclk_buffered)
  );
  sg13g2_dfrbpq_1 \q_reg[0]  (
    .CLK(gclk),
    .D(d_i[0]),
    .Q(q_o[0]),
    .RESET_B(rst_ni)
  );
  sg13g2_sdfrbpq_1 \q_reg[1]  (
    .CLK(gclk_buffered),
    .D(d_i[1]),
    .Q(q_o[1]),
    .RESET_B(rst_ni),
    .SCD(1'h0),
    .SCE(1'h0)
  );
endmodule

module top(clk_i, rst_ni, en_i, d_i, q_o, count_o);
  input clk_i;
  input rst_ni;
  input en_i;
  input [3:0] d_i;
  output [3:0] q_o;
  output [2:0] count_o;
  wire clk_root;
  wire clk_n;
  wire clk_nn;
  wire open_clk;
  wire [1:0] low_q;
  sg13g2_buf_8 u_root (
    .A(clk_i),
    .X(clk_root)
  );
  sg13g2_inv_2 u_inv_a (
    .A(clk_root),
    .Y(clk_n)
  );
  sg13g2_inv_2 u_inv_b (
    .A(clk_n),
    .Y(clk_nn)
  );
  unit u_low (
    .clk_i(clk_root),
    .rst_ni(rst_ni),
    .en_i(en_i),
    .d_i(d_i[1:0]),
    .q_o(low_q)
  );
  assign q_o[1:0] = low_q;
  sg13g2_lgcp_1 u_open_gate (
    .CLK(clk_root),
    .GATE(1'h1),
    .GCLK(open_clk)
  );
  sg13g2_dfrbpq_1 \count_reg[0]  (
    .CLK(clk_i),
    .D(d_i[2]),
    .Q(count_o[0]),
    .RESET_B(rst_ni)
  );
  sg13g2_dfrbpq_1 \count_reg[1]  (
    .CLK(clk_nn),
    .D(d_i[3]),
    .Q(count_o[1]),
    .RESET_B(rst_ni)
  );
  sg13g2_dfrbpq_1 \count_reg[2]  (
    .CLK(open_clk),
    .D(d_i[3]),
    .Q(count_o[2]),
    .RESET_B(rst_ni)
  );
  sg13g2_slgcp_1 u_gate_hi (
    .CLK(clk_root),
    .GATE(en_i),
    .SCE(1'h0),
    .GCLK(q_o[3])
  );
  sg13g2_dfrbpq_1 \hi_reg  (
    .CLK(q_o[3]),
    .D(d_i[2]),
    .Q(q_o[2]),
    .RESET_B(rst_ni)
  );
endmodule
