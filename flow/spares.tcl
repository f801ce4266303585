# ==============================================================================
#  spares.tcl              spare clusters on the routed layout
# ==============================================================================

source [file join [file dirname [info script]] load_tree.tcl]
load_tree_stage $build_dir/repair/$design.odb

set_dont_use $dont_use_cells
set spares_dir $build_dir/spares
file mkdir $spares_dir

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
#  Spare cells
# ------------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route -start_incremental

source [file join [file dirname [info script]] spare_cells.tcl]

# ------------------------------------------------------------------------------
#  Legalization
# ------------------------------------------------------------------------------

# Every routed cell is locked, so that only the spares move to legal sites
set held {}
foreach inst [$block getInsts] {
    if {$inst in $spare_insts} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
foreach inst $spare_insts { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
#  Route
# ------------------------------------------------------------------------------

# Only the tie nets are new. Nets of the routed cells keep their wires.
global_route -end_incremental -congestion_report_file $spares_dir/congestion.rpt

set route_arguments [list -output_drc $spares_dir/route_drc.rpt -output_maze $spares_dir/maze.log -verbose 1]
detailed_route {*}$route_arguments

set antenna_diode sg13g2_antennanp
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas $antenna_diode
    detailed_route {*}$route_arguments
    incr antenna_rounds
}
check_antennas -report_file $spares_dir/antennas.rpt

# ------------------------------------------------------------------------------
#  Fill
# ------------------------------------------------------------------------------

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
#  Final database
# ------------------------------------------------------------------------------

write_db  $spares_dir/$design.odb
write_def $spares_dir/$design.def
file copy -force $build_dir/global_place/scan_chains.txt $spares_dir/scan_chains.txt

set summary [open $spares_dir/spares.txt w]
puts $summary "added [llength $spare_insts] spare cells in $cluster clusters"
foreach inst $spare_insts {
    if {[[$inst getMaster] getName] eq $tie_low_cell} continue
    lassign [$inst getLocation] x y
    puts $summary [format "  %-24s %-18s %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $summary

# ------------------------------------------------------------------------------
#  Reports
# ------------------------------------------------------------------------------

puts "router violations after the last round: [drt::detailed_route_num_drvs]"
if {![design_is_routed]} {
    error "the design has unrouted nets"
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spares_dir/$design.spef
foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $spares_dir/$design.spef
}
report_corner_slack
foreach corner [dict keys $corner_libs] {
    puts [format "%-5s worst hold slack %7.3f ns" $corner [expr {[sta::worst_slack_scene $corner min] * 1e9}]]
}
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cell_usage
