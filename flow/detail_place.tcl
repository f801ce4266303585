# ==============================================================================
#  detail_place.tcl        legal placement and its reports
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]
load_stage $build_dir/global_place/$design.odb

set_dont_use $dont_use_cells

# ------------------------------------------------------------------------------
#  Legalization
# ------------------------------------------------------------------------------

detailed_placement

# Legalization moves cells a few microns, so the worst paths are sized again
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization -skip_buffering
detailed_placement

optimize_mirroring
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
#  Timing
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_corner_slack
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_cell_usage

write_db $build_dir/detail_place/$design.odb

# ------------------------------------------------------------------------------
#  Routability probe
# ------------------------------------------------------------------------------

# A global route on the saved placement gives its overflow. The routes are
# not kept, since the route stage builds its own after the clock tree.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $build_dir/detail_place/congestion.rpt
