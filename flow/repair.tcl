# ==============================================================================
#  repair.tcl              timing ECO on the routed database
# ==============================================================================

# The routed database is timed on its extracted parasitics, with the
# capacitance scaled to the RC corners that sign-off pairs with the slow and
# fast libraries, and the setup misses left there are repaired by resizing
# cells in place. Only resized cells move, and only their nets are routed
# again. With nothing to repair, the stage changes no cell and no wire.

source [file join [file dirname [info script]] load_tree.tcl]
load_tree_stage $build_dir/final/$design.odb

set_dont_use $dont_use_cells
set repair_dir $build_dir/repair
file mkdir $repair_dir

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
#  Settings
# ------------------------------------------------------------------------------

# Resizing must leave this much setup at the slow corner on sign-off's RC
# corners; what the flow's timing still differs from sign-off's by (the clock
# port's own load and transition) is below it.
set repair_setup_margin 0.05

# ------------------------------------------------------------------------------
#  Parasitics at sign-off's RC corners
# ------------------------------------------------------------------------------

# Written from the routed database by corner_parasitics.tcl in a session of
# its own, since extraction changes the database it reads
foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $repair_dir/before/$corner.spef
}

proc worst_slacks {} {
    global corner_libs
    set slacks {}
    foreach corner [dict keys $corner_libs] {
        dict set slacks $corner setup [expr {[sta::worst_slack_scene $corner max] * 1e9}]
        dict set slacks $corner hold  [expr {[sta::worst_slack_scene $corner min] * 1e9}]
    }
    return $slacks
}

set before [worst_slacks]
puts "repair: before $before"

# ------------------------------------------------------------------------------
#  Resizing
# ------------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route -start_incremental

set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

repair_timing -setup -setup_margin $repair_setup_margin -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -skip_size_down -verbose

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        error "repair: $name is a new cell; this stage only resizes"
    }
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
if {[llength [$block getInsts]] != [dict size $masters]} {
    error "repair: the cell count changed"
}

# ------------------------------------------------------------------------------
#  Legalization and wires of the resized cells
# ------------------------------------------------------------------------------

set held {}
foreach inst [$block getInsts] {
    if {$inst in $changed} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect

set rewired {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getName] ni $rewired} {
            lappend rewired [$net getName]
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
    }
}

set summary [open $repair_dir/resized.txt w]
puts $summary "resized [llength $changed] cells, [llength $rewired] nets routed again"
foreach inst $changed {
    puts $summary [format "  %-40s %-20s -> %s" [$inst getName] \
        [dict get $masters [$inst getName]] [[$inst getMaster] getName]]
}
close $summary
puts "repair: resized [llength $changed] cells, [llength $rewired] nets routed again"

global_route -end_incremental -congestion_report_file $repair_dir/congestion.rpt

set route_arguments [list -output_drc $repair_dir/route_drc.rpt -output_maze $repair_dir/maze.log -verbose 1]
detailed_route {*}$route_arguments

set antenna_diode sg13g2_antennanp
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas $antenna_diode
    detailed_route {*}$route_arguments
    incr antenna_rounds
}
check_antennas -report_file $repair_dir/antennas.rpt

# ------------------------------------------------------------------------------
#  Fill and database
# ------------------------------------------------------------------------------

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db  $repair_dir/$design.odb
write_def $repair_dir/$design.def

puts "router violations after the last round: [drt::detailed_route_num_drvs]"
if {![design_is_routed]} {
    error "the design has unrouted nets"
}

# ------------------------------------------------------------------------------
#  Reports
# ------------------------------------------------------------------------------

# The repaired database is extracted and timed again by corner_parasitics.tcl
# (repair/after); the stage fails there on hold below the floor.
report_design_area
