// ==============================================================================
//  no_flops.v              clock buffer with no register behind it
// ==============================================================================

module no_flops (clk_i, clk_o);
    input  clk_i;
    output clk_o;

    sg13g2_buf_8 root (.A(clk_i), .X(clk_o));
endmodule
