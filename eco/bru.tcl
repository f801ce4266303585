# ==============================================================================
#  bru.tcl                 coefficient-port patch on the release 1.1 layout
# ==============================================================================

# Spare cluster 13, at (796.3, 495.2) um, is the one nearest the parser. Net
# functions were found by random simulation of the released netlist and are
# proved by the sign-off's equiv and rtl checks on the patched layout.
#
#   u_parser/coef_open   coef_open
#   u_parser/_0690_      ~long_seen (a start beat of a long sweep in the input register)
#   u_parser/_0612_      ~coef_open, read only by the refusal window's logic
#   u_parser/net8955     read_start (a read header accepted, no reply pending),
#                        a buffered copy, since the gate of u_parser/_0303_ has
#                        the fanout limit of 8 loads already
#   coef_we              write_coef_accept, the parser's coef_we_o
#   coef_access_bank     ~coef_bank_i, the parser's coef_bank_o

# ------------------------------------------------------------------------------
#  F1: fetches refused from the long beat's acceptance
# ------------------------------------------------------------------------------

# coef_open becomes coef_open | long_seen wherever the window reads it. Its
# own next state (long_seen | coef_open) & ~long_close is unchanged by that.
eco_join spare_13_inv_a   A   u_parser/_0690_
eco_join spare_13_inv_a   Y   eco_long_seen
eco_join spare_13_nor2_a  A   u_parser/coef_open
eco_join spare_13_nor2_a  B   eco_long_seen
eco_join spare_13_nor2_a  Y   eco_window_open_n
eco_join u_parser/_1660_  A1  eco_window_open_n  u_parser/_0612_
eco_join u_parser/_1267_  B   eco_window_open_n  u_parser/_0612_
eco_join u_parser/_1009_  B   eco_window_open_n  u_parser/_0612_

# ------------------------------------------------------------------------------
#  F2: a read keeps the bank of its header
# ------------------------------------------------------------------------------

# read_bank <= read_start ? ~coef_bank_i : read_bank, on the reply engine's
# gated clock, reset with the block
eco_join spare_13_mux2_a  S        u_parser/net8955
eco_join spare_13_mux2_a  A0       eco_read_bank
eco_join spare_13_mux2_a  A1       coef_access_bank
eco_join spare_13_mux2_a  X        eco_read_bank_next
eco_join spare_13_flop    D        eco_read_bank_next
eco_join spare_13_flop    CLK      {clknet_3_5__leaf_u_parser\/reply_clk}
eco_join spare_13_flop    RESET_B  net9867
eco_join spare_13_flop    Q        eco_read_bank

# coef_bank_o = write_coef_accept ? ~coef_bank_i : read_bank
eco_join spare_13_mux2_b  S        coef_we
eco_join spare_13_mux2_b  A0       eco_read_bank
eco_join spare_13_mux2_b  A1       coef_access_bank
eco_join spare_13_mux2_b  X        eco_coef_bank
eco_join u_long_comp/_3405_  A1    eco_coef_bank  coef_access_bank
