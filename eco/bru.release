# Held nets that the patch's detailed route must move, found by the release
# rounds of flow/eco_route.py and given here so that one round does
clknet_0_u_out\/fifo_clk
spare_13_buf_a_low
spare_13_inv_c_low
spare_13_nor2_b_low
spare_13_o21ai_low
u_out/_0078_
u_out/_0246_
u_out/_0313_
u_out/_0329_
u_out/_0616_
u_out/_0618_
u_out/_0624_
u_out/_0628_
u_out/_0629_
u_out/fifo_write\[0\]
u_out/fifo_write\[1\]
u_out/fifo_write\[2\]
u_out/net12335
clknet_2_1__leaf_u_out\/fifo_clk
spare_13_buf_b_low
u_out/g_fifo_entry\[0\].entry_word\[8\]
u_out/g_fifo_entry\[2\].entry_word\[8\]
u_out/_0627_
