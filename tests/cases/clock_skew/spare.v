// ==============================================================================
//  spare.v                 one spare flip-flop clocked from a tie cell
// ==============================================================================

module spare (clk_i, strobe_i, rst_ni, enable_i, data_i, data_o);
    input  clk_i;
    input  strobe_i;
    input  rst_ni;
    input  enable_i;
    input  data_i;
    output data_o;

    wire clk_root;
    wire clk_gated;
    wire clk_leaf_gated;
    wire clk_leaf_free;
    wire clk_free;
    wire [2:0] stage;

    // Root and SRAM tap
    sg13g2_buf_8 root (.A(clk_i), .X(clk_root));
    RM_IHPSG13_1P_64x64_c2_bm_bist memory (.A_CLK(clk_root));

    // Gated branch
    sg13g2_slgcp_1 gate (.CLK(clk_root), .GATE(enable_i), .SCE(1'b0), .GCLK(clk_gated));
    sg13g2_buf_8 leaf_gated (.A(clk_gated), .X(clk_leaf_gated));
    sg13g2_sdfrbpq_1 first (.CLK(clk_leaf_gated), .D(data_i), .RESET_B(rst_ni), .SCD(1'b0), .SCE(1'b0), .Q(stage[0]));
    sg13g2_sdfrbpq_1 second (.CLK(clk_leaf_gated), .D(stage[0]), .RESET_B(rst_ni), .SCD(1'b0), .SCE(1'b0), .Q(stage[1]));

    // Free-running branch
    sg13g2_buf_8 trunk_free (.A(clk_root), .X(clk_free));
    sg13g2_buf_8 leaf_free (.A(clk_free), .X(clk_leaf_free));
    wire low;
    sg13g2_tielo tie (.L_LO(low));
    sg13g2_sdfrbpq_1 spare (.CLK(low), .D(low), .RESET_B(low), .SCD(low), .SCE(low));
    sg13g2_sdfrbpq_1 third (.CLK(clk_leaf_free), .D(stage[1]), .RESET_B(rst_ni), .SCD(1'b0), .SCE(1'b0), .Q(stage[2]));

    assign data_o = stage[2];
endmodule
