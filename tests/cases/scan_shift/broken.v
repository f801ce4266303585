// Stitched netlist with chain 2 cut after its first flip-flop
module scan_case(clk_i, rst_ni, s_axis_tdata_i, s_axis_tuser_i, s_axis_tlast_i, s_axis_tvalid_i, s_axis_tready_o,
  m_axis_tdata_o, m_axis_tuser_o, m_axis_tlast_o, m_axis_tvalid_o, m_axis_tready_i, scan_en_i, test_mode_i,
  scan_in_i, scan_out_o);
  input clk_i;
  input rst_ni;
  input [31:0] s_axis_tdata_i;
  input [3:0] s_axis_tuser_i;
  input s_axis_tlast_i;
  input s_axis_tvalid_i;
  output s_axis_tready_o;
  output [31:0] m_axis_tdata_o;
  output [1:0] m_axis_tuser_o;
  output m_axis_tlast_o;
  output m_axis_tvalid_o;
  input m_axis_tready_i;
  input scan_en_i;
  input test_mode_i;
  input [7:0] scan_in_i;
  output [7:0] scan_out_o;
  wire [10:0] q;
  wire clk_root;
  wire gated_clk;
  sg13g2_buf_4 u_clock_root (
    .A(clk_i),
    .X(clk_root)
  );
  sg13g2_slgcp_1 u_gate (
    .CLK(clk_root),
    .GATE(1'h0),
    .SCE(scan_en_i),
    .GCLK(gated_clk)
  );
  sg13g2_sdfrbpq_1 \chain0_reg[0]  (
    .CLK(clk_root),
    .D(1'h0),
    .Q(q[0]),
    .RESET_B(rst_ni),
    .SCD(scan_in_i[0]),
    .SCE(scan_en_i)
  );
  sg13g2_sdfrbpq_1 \chain0_reg[1]  (
    .CLK(clk_root),
    .D(1'h0),
    .Q(q[1]),
    .RESET_B(rst_ni),
    .SCD(q[0]),
    .SCE(scan_en_i)
  );
  assign scan_out_o[0] = q[1];
  sg13g2_sdfrbpq_1 \chain1_reg[0]  (
    .CLK(clk_root),
    .D(1'h0),
    .Q(q[2]),
    .RESET_B(rst_ni),
    .SCD(scan_in_i[1]),
    .SCE(scan_en_i)
  );
  assign scan_out_o[1] = q[2];
  sg13g2_sdfrbpq_1 \chain2_reg[0]  (
    .CLK(gated_clk),
    .D(1'h0),
    .Q(q[3]),
    .RESET_B(rst_ni),
    .SCD(scan_in_i[2]),
    .SCE(scan_en_i)
  );
  sg13g2_sdfrbpq_1 \chain2_reg[1]  (
    .CLK(gated_clk),
    .D(1'h0),
    .Q(q[4]),
    .RESET_B(rst_ni),
    .SCD(1'h0),
    .SCE(scan_en_i)
  );
  sg13g2_sdfrbpq_1 \chain2_reg[2]  (
    .CLK(gated_clk),
    .D(1'h0),
    .Q(q[5]),
    .RESET_B(rst_ni),
    .SCD(q[4]),
    .SCE(scan_en_i)
  );
  assign scan_out_o[2] = q[5];
  sg13g2_sdfrbpq_1 \chain3_reg[0]  (
    .CLK(clk_root),
    .D(1'h0),
    .Q(q[6]),
    .RESET_B(rst_ni),
    .SCD(scan_in_i[3]),
    .SCE(scan_en_i)
  );
  assign scan_out_o[3] = q[6];
  sg13g2_sdfrbpq_1 \chain4_reg[0]  (
    .CLK(clk_root),
    .D(1'h0),
    .Q(q[7]),
    .RESET_B(rst_ni),
    .SCD(scan_in_i[4]),
    .SCE(scan_en_i)
  );
  assign scan_out_o[4] = q[7];
  sg13g2_sdfrbpq_1 \chain5_reg[0]  (
    .CLK(clk_root),
    .D(1'h0),
    .Q(q[8]),
    .RESET_B(rst_ni),
    .SCD(scan_in_i[5]),
    .SCE(scan_en_i)
  );
  assign scan_out_o[5] = q[8];
  sg13g2_sdfrbpq_1 \chain6_reg[0]  (
    .CLK(clk_root),
    .D(1'h0),
    .Q(q[9]),
    .RESET_B(rst_ni),
    .SCD(scan_in_i[6]),
    .SCE(scan_en_i)
  );
  assign scan_out_o[6] = q[9];
  sg13g2_sdfrbpq_1 \chain7_reg[0]  (
    .CLK(clk_root),
    .D(1'h0),
    .Q(q[10]),
    .RESET_B(rst_ni),
    .SCD(scan_in_i[7]),
    .SCE(scan_en_i)
  );
  assign scan_out_o[7] = q[10];
  assign s_axis_tready_o = 1'h0;
  assign m_axis_tdata_o = 32'h00000000;
  assign m_axis_tuser_o = 2'h0;
  assign m_axis_tlast_o = 1'h0;
  assign m_axis_tvalid_o = 1'h0;
endmodule
