# ==============================================================================
#  global_route.tcl        global routing, antennas and repair
# ==============================================================================

source [file join [file dirname [info script]] load_tree.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
load_tree_stage $build_dir/cts/$design.odb

set_dont_use $dont_use_cells
file mkdir $build_dir/global_route

# ------------------------------------------------------------------------------
#  Layers
# ------------------------------------------------------------------------------

# Metal1 carries the rails and the cells' pins, so routes start on Metal2
# and the router reaches Metal1 only for pin access
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
#  Route
# ------------------------------------------------------------------------------

# Without -allow_congestion the router stops on any overflow, so the stage
# fails before a congested design reaches detailed routing
pin_access
global_route -congestion_report_file $build_dir/global_route/congestion.rpt -verbose

# ------------------------------------------------------------------------------
#  Clock trim
# ------------------------------------------------------------------------------

# Legalization and repair after the tree moved the subtrees' delays by up to
# 0.2 ns either way: on route C's global route of bru_l4 the subtrees' mean
# arrivals spread over 0.42 ns. The early subtrees get more delay here,
# judged on this route, and the route is run again with the new cells.
if {$clock_trim} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    clock_parasitics
    set branches [gate_branches $block]
    set trim_target 0.0
    foreach branch $branches {
        set trim_target [expr {max($trim_target, [sinks_arrival [lindex $branch 0]])}]
    }
    set trim_cells [balance_branches $branches $trim_target clktrim]
    puts [format "%d cells trim the subtrees to %.3f ns at the slow corner" [llength $trim_cells] $trim_target]
    detailed_placement
    global_route -congestion_report_file $build_dir/global_route/congestion.rpt -verbose
}

# ------------------------------------------------------------------------------
#  Timing repair
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
puts "global route, before repair"
report_corner_slack

# Each repair is followed by legalization inside an incremental route, so
# that the nets of new and moved cells are routed again. Setup is repaired by
# sizing alone, as after the tree.
set slew_margin 10
set cap_margin  25
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $max_utilization
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/global_route/congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin -max_utilization $max_utilization -skip_buffering
estimate_parasitics -global_routing
# At 0.05 ns, the SRAM data pins kept 1.6 ps of hold at the fast corner once
# the routed database was extracted (run 08): the margin is 0.10 ns.
set hold_margin 0.10
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/global_route/congestion_timing.rpt
global_connect

# ------------------------------------------------------------------------------
#  Antennas
# ------------------------------------------------------------------------------

# The margin leaves room for the detailed routes, which run a little longer
# than the global ones
set antenna_diode        sg13g2_antennanp
set antenna_ratio_margin 20

repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_ratio_margin
check_placement -verbose
check_antennas -report_file $build_dir/global_route/antennas.rpt

# ------------------------------------------------------------------------------
#  Reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_corner_slack
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_cell_usage
write_db $build_dir/global_route/$design.odb

# ------------------------------------------------------------------------------
#  Gate to detailed routing
# ------------------------------------------------------------------------------

# Detailed routing takes most of the flow's time, so a design whose setup is
# clearly missed goes back to repair first. The limit can be lowered on the
# make command line for a diagnostic run. Slack is judged on the placement
# estimate: on this block the global-route estimate read 0.78 ns worse than
# extraction after detailed routing, the placement estimate 0.04 ns worse.
set setup_limit [expr {[info exists ::env(ROUTE_SETUP_LIMIT)] ? $::env(ROUTE_SETUP_LIMIT) : -0.10}]
estimate_parasitics -placement
set setup_slack [expr {[sta::worst_slack_scene slow max] * 1e9}]
puts [format "setup slack on the placement estimate %.3f ns, limit %.3f ns" $setup_slack $setup_limit]
if {$setup_slack < $setup_limit} {
    error [format "setup slack %.3f ns is below the limit of %.3f ns for detailed routing" \
        $setup_slack $setup_limit]
}
