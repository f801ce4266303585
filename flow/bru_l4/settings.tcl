# ==============================================================================
#  settings.tcl            flow settings of the four-lane derivative bru_l4
# ==============================================================================

# Read after flow/settings.tcl, whose values hold where not set here

# ------------------------------------------------------------------------------
#  Run
# ------------------------------------------------------------------------------

# Six threads, beside bru at four and bru_l3 at five on the 15 cores
set threads             6
# The routed layout gets its spare clusters in a stage of its own, which the
# views and checks read
set layout_dir          $build_dir/spares

# ------------------------------------------------------------------------------
#  Floorplan: outline
# ------------------------------------------------------------------------------

# Frozen with the first synthesis at LANES = 4. H comes from scripts/outline.py
# at 53 % of the synthesized area, W = 1.5 H, and the notch is 0.4 W by 0.45 H.
set die_width           2034.00
set die_height          1356.00
set notch_width         813.60
set notch_height        610.20

# ------------------------------------------------------------------------------
#  Floorplan: macros
# ------------------------------------------------------------------------------

# The two coefficient RAMs are stacked at the top of the left arm, since a
# second 784 um macro fits neither beside the first nor in the right arm.
# Lane 3's RAM is flush with the top edge and mirrored, so that its bits
# [19:0] sit at the open end of the channel. The channel leaves one band of
# rows between the two halos for its ties, hold buffers and capture
# flip-flops. The lower RAM sits 128.14 um below the top edge: the upper
# RAM's 64.36 um, the channel and one row, so that the channel stays 60 um
# wide once both are snapped to the rows.
set macro_channel       60.0
set macro_roles {
    lane3       {RM_IHPSG13_1P_64x64_c2_bm_bist   *g_macro??1??.u_coef_ram*  left  top    MY}
    coefficient {RM_IHPSG13_1P_64x64_c2_bm_bist   *g_macro??0??.u_coef_ram*  left  top    R0  128.14}
    statistics  {RM_IHPSG13_1P_256x64_c2_bm_bist  *          left  bottom MX}
    delay       {RM_IHPSG13_1P_256x32_c2_bm_bist  *delay*    right notch  R0}
    short       {RM_IHPSG13_1P_256x32_c2_bm_bist  *short*    right bottom MX}
}

# ------------------------------------------------------------------------------
#  Clock tree
# ------------------------------------------------------------------------------

# The subtrees are balanced on a global route, which predicted the routed
# clock arrivals on this die where the placement estimate did not
set clock_balance_estimate global_route
# The ungated read strobes lie 1.6 mm apart on this die
set clock_leaf_span     300.0
# Legalization and repair after the tree undo part of the balance
set clock_trim          1

# ------------------------------------------------------------------------------
#  Repair
# ------------------------------------------------------------------------------

# Route A kept +0.28 ns on the flow's nominal extraction, but the sign-off's
# maximum RC at the slow corner left the address of lane 3's RAM 0.05 ns
# short, so the repairs after the tree and global routing keep a margin
set route_setup_margin  0.15
