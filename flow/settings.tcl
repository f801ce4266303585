# ==============================================================================
#  settings.tcl            flow settings by stage
# ==============================================================================

# ------------------------------------------------------------------------------
#  Run
# ------------------------------------------------------------------------------

# LEVEL names the design: bru, or a derivative whose own settings follow at
# the end of this file
set design              [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "bru"}]
set threads             4
set build_dir           [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set func_sdc            constraints/bru_func.sdc
# The views and checks read the last stage, with the spare cells
set layout_dir          $build_dir/spares
# The flow times the shift paths with the functional ones, so that one
# session repairs both.
set ::flow_scan_enable_free 1

# ------------------------------------------------------------------------------
#  Libraries
# ------------------------------------------------------------------------------

set platform_dir        $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir            $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters        {RM_IHPSG13_1P_64x64_c2_bm_bist
                         RM_IHPSG13_1P_256x64_c2_bm_bist
                         RM_IHPSG13_1P_256x32_c2_bm_bist}
set corner_libs {
    slow {sg13g2_stdcell_slow_1p08V_125C  slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C  fast_1p32V_m55C}
}
# Flip-flops stay sg13g2_sdfrbpq_1, so the other flip-flops are never used
set dont_use_cells      {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
                         sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1}
set tie_low_cell        sg13g2_tielo
set tie_high_cell       sg13g2_tiehi
set tie_fanout          8

# ------------------------------------------------------------------------------
#  Floorplan: outline
# ------------------------------------------------------------------------------

# Frozen with the RTL. H comes from scripts/outline.py at 53 % of the
# synthesized area, W = 1.5 H, and the notch is 0.4 W by 0.45 H.
set die_width           1771.50
set die_height          1181.00
set notch_width         708.60
set notch_height        531.45
set core_margin         15.00
set site                CoreSite

# ------------------------------------------------------------------------------
#  Floorplan: macros
# ------------------------------------------------------------------------------

# Each role is found by master and instance name. The anchor gives the core
# edges that the macro sits flush against: left or right, then bottom, top
# (of the left arm) or notch (the edge under the notch). An optional last
# field sets the macro that far in from the vertical edge, in um.
set macro_halo          20.0
set macro_channel       40.0
set macro_roles {
    coefficient {RM_IHPSG13_1P_64x64_c2_bm_bist   *          left  top    R0}
    statistics  {RM_IHPSG13_1P_256x64_c2_bm_bist  *          left  bottom MX}
    delay       {RM_IHPSG13_1P_256x32_c2_bm_bist  *delay*    right notch  R0}
    short       {RM_IHPSG13_1P_256x32_c2_bm_bist  *short*    right bottom MX}
}

# ------------------------------------------------------------------------------
#  Floorplan: pins
# ------------------------------------------------------------------------------

set pin_layer_left      Metal3
set pin_layer_bottom    Metal2
set pin_length          1.00
set pin_width           0.20
set clock_pin           clk_i
set left_pin_pitch      8.40
set left_pins_above     {s_axis_tdata_i* s_axis_tuser_i* s_axis_tlast_i s_axis_tvalid_i s_axis_tready_o}
set left_pins_below     {rst_ni test_mode_i scan_en_i scan_in_i*}
set bottom_pins         {m_axis_tdata_o* m_axis_tuser_o* m_axis_tlast_o m_axis_tvalid_o m_axis_tready_i
                         scan_out_o*}

# ------------------------------------------------------------------------------
#  Routing layers
# ------------------------------------------------------------------------------

set signal_layers       Metal2-Metal5
set track_layers        {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x       0.48
set track_pitch_y       0.42
# Global routing capacity held back per layer, heavier on the crowded lower
# layers, so that detailed routing finds room
set layer_adjustments   {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}

# ------------------------------------------------------------------------------
#  Scan
# ------------------------------------------------------------------------------

set scan_flop           sg13g2_sdfrbpq_1
set clock_gate_cell     sg13g2_slgcp_1
set scan_chains         8
set scan_enable_port    scan_en_i
set scan_in_port        scan_in_i
set scan_out_port       scan_out_o
set scan_band_height    40.0
set scan_no_end_pattern *reset_sync*

# ------------------------------------------------------------------------------
#  Clock tree
# ------------------------------------------------------------------------------

# Parasitics that the subtree balance and the SRAM taps are judged on:
# placement or global_route
set clock_balance_estimate placement
# Leaf nets whose flip-flops spread further than this, in um, are split;
# 0 leaves them as built
set clock_leaf_span     0
# A second balance of the gated subtrees on the global route, 1 or 0
set clock_trim          0

# ------------------------------------------------------------------------------
#  Power grid
# ------------------------------------------------------------------------------

set rail_width          0.44
set strap_tm1_width     2.20
set strap_tm1_pitch     75.60
set strap_tm1_offset    13.60
# Over the SRAMs the Metal5 straps are closer, so that each macro's VDD!
# and VDDARRAY! pin rows are crossed at least once whatever its orientation.
set macro_m5_width      1.60
set macro_m5_pitch      12.00
set macro_m5_offset     3.00

# ------------------------------------------------------------------------------
#  Placement
# ------------------------------------------------------------------------------

set place_density       0.62
# Ceiling over the L-shaped core once placement buffers and repair are in
set utilization_limit   0.63
set setup_margin        0.0
# Setup margin of the repairs after the tree and after global routing
set route_setup_margin  $setup_margin
set max_utilization     80

# ------------------------------------------------------------------------------
#  Derivative
# ------------------------------------------------------------------------------

if {$design ne "bru"} {
    source [file join [file dirname [info script]] $design settings.tcl]
}
