# Held nets that the patch's detailed route must move, found by the release
# rounds of flow/eco_route.py and given here so that one round does
spare_13_a21oi_low
spare_13_buf_b_low
spare_13_nor2_c_low
u_parser/_0395_
u_parser/net10903
tie_shared_net_82
u_long_comp/chain\[19\]
u_parser/_0216_
u_parser/_0232_
u_parser/_0386_
u_parser/_0393_
u_parser/_0394_
u_parser/_0400_
u_parser/_0401_
u_parser/_0412_
u_parser/_0604_
u_parser/_0605_
u_parser/net10704
u_parser/net11817
u_parser/push_word\[15\]
u_parser/read_left\[7\]
u_parser/_0308_
u_parser/_0418_
u_parser/_0419_
u_parser/push_left\[3\]
u_parser/_0212_
u_parser/_0415_
u_parser/_0416_
u_parser/_0417_
u_parser/_0420_
u_parser/_0598_
u_parser/_0599_
u_parser/_0600_
u_parser/net10705
