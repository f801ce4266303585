# ==============================================================================
#  detail_route.tcl        detailed routing, antennas, fill, final database
# ==============================================================================

source [file join [file dirname [info script]] load_tree.tcl]
load_tree_stage $build_dir/global_route/$design.odb

set final_dir $build_dir/final
file mkdir $final_dir

# ------------------------------------------------------------------------------
#  Route
# ------------------------------------------------------------------------------

# The layer range is the global router's. Metal1 is reached for pin access
# only.
set_routing_layers -signal $signal_layers -clock $signal_layers
set route_arguments [list -output_drc $final_dir/route_drc.rpt -output_maze $final_dir/maze.log -verbose 1]

detailed_route {*}$route_arguments

# ------------------------------------------------------------------------------
#  Antennas
# ------------------------------------------------------------------------------

# A diode goes in and the router runs again for each round, up to three
set antenna_diode sg13g2_antennanp
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas $antenna_diode
    detailed_route {*}$route_arguments
    incr antenna_rounds
}
check_antennas -report_file $final_dir/antennas.rpt

# ------------------------------------------------------------------------------
#  Fill
# ------------------------------------------------------------------------------

# Plain filler cells only. The decap cells break Metal1 spacing (M1.b) next
# to routed wires.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
#  Final database
# ------------------------------------------------------------------------------

# Written before any extraction, which drops the router's patches
write_db  $final_dir/$design.odb
write_def $final_dir/$design.def

# ------------------------------------------------------------------------------
#  Reports
# ------------------------------------------------------------------------------

puts "router violations after the last round: [drt::detailed_route_num_drvs]"
if {![design_is_routed]} {
    error "the design has unrouted nets"
}

# Extracted parasitics reach the timer through a SPEF, read for each corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$design.spef
foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $final_dir/$design.spef
}
report_corner_slack
# Worst hold slack with its sign: the margin left over the repair's estimate
foreach corner [dict keys $corner_libs] {
    puts [format "%-5s worst hold slack %7.3f ns" $corner [expr {[sta::worst_slack_scene $corner min] * 1e9}]]
}
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cell_usage
