# ==============================================================================
#  settings.tcl            flow settings of the four-lane derivative bru_l4
# ==============================================================================

# Read after flow/settings.tcl, whose values hold where not set here

# ------------------------------------------------------------------------------
#  Run
# ------------------------------------------------------------------------------

set threads             7
# The routed layout gets its spare clusters in a stage of its own, which the
# views and checks read
set layout_dir          $build_dir/spares
