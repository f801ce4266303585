# ==============================================================================
#  spef_view.tcl           parasitics at one RC corner for hand-off
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

# VIEW_RC is max or min
set rc_corner $::env(VIEW_RC)
set views_dir $build_dir/views
file mkdir $views_dir

read_db $layout_dir/$design.odb

# ------------------------------------------------------------------------------
#  RC corner
# ------------------------------------------------------------------------------

# Resistance, coupling and ground capacitance factors. The kit's own OpenRCX
# rules (libs.tech/librelane/openrcx) differ at max and min from their nominal
# set by these medians over Metal2 to Metal5. They scale the flow's nominal
# extraction, whose rules the kit took from a reference extractor.
set rc_corner_factors {
    max {1.17 1.11 1.16}
    min {0.83 0.89 0.85}
}
lassign [dict get $rc_corner_factors $rc_corner] res_factor cc_factor gndc_factor

# adjust_rc also scales every later extraction of the session, so each corner
# is written in a session of its own
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
adjust_rc -res_factor $res_factor -cc_factor $cc_factor -gndc_factor $gndc_factor
write_spef $views_dir/${design}_$rc_corner.spef
