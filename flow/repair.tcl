# ==============================================================================
#  repair.tcl              timing ECO on the routed database
# ==============================================================================

# The routed database is timed on its extracted parasitics, with the
# capacitance scaled to the RC corners that sign-off pairs with the slow and
# fast libraries. Setup misses left there are repaired by resizing cells in
# place, and a capture flip-flop still short after that gets a later clock
# from one cell in front of its clock pin, where the paths it launches and
# its hold leave room. Hold still short at the fast corner is repaired by
# slower buffers on its path. Only resized and new cells move, and only the
# nets that they or the moved clock pins touch are routed again. With nothing
# to repair, the stage changes no cell and no wire.

source [file join [file dirname [info script]] load_tree.tcl]
load_tree_stage $build_dir/final/$design.odb

set_dont_use $dont_use_cells
set repair_dir $build_dir/repair
file mkdir $repair_dir

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
#  Settings
# ------------------------------------------------------------------------------

# Resizing must leave this much setup at the slow corner on sign-off's RC
# corners; what the flow's timing still differs from sign-off's by (the clock
# port's own load and transition) is below it.
set repair_setup_margin 0.10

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

# Each cell's master and the net on each of its pins
proc cell_connections {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [[$inst getMaster] getName] $pins]
}

set connections {}
foreach inst [$block getInsts] {
    dict set connections [$inst getName] [cell_connections $inst]
}

# ------------------------------------------------------------------------------
#  Slew and capacitance
# ------------------------------------------------------------------------------

# A net over its slew or capacitance limit on the extracted layout gets its
# driver one size larger, a step a round. A flip-flop keeps its size, so its
# net gets the largest buffer at the driver, which takes every load. The
# flip-flop's net keeps its extracted wire, so it still reads over the limit
# and is passed over in later rounds.
set electrical_buffer sg13g2_buf_8
set electrical_inserted {}
set electrical_buffered {}

proc dont_use {name} {
    global dont_use_cells
    foreach pattern $dont_use_cells { if {[string match $pattern $name]} { return 1 } }
    return 0
}

proc next_size {master} {
    if {![regexp {^(.*)_([0-9]+)$} $master -> family size]} { return "" }
    set best ""
    set best_size 0
    foreach cell [get_lib_cells -quiet */${family}_*] {
        set name [get_name $cell]
        if {![regexp {_([0-9]+)$} $name -> other] || "${family}_$other" ne $name} continue
        if {$other > $size && ($best eq "" || $other < $best_size) && ![dont_use $name]} {
            set best $name
            set best_size $other
        }
    }
    return $best
}

for {set round 0} {$round < 3} {incr round} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set violations [sta::redirect_string_end]
    set drivers {}
    foreach line [split $violations \n] {
        if {![string match *VIOLATED* $line]} continue
        set pin [get_pins -quiet [lindex $line 0]]
        if {$pin eq ""} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            dict set drivers [get_full_name $driver] 1
        }
    }
    if {![dict size $drivers]} break
    foreach name [dict keys $drivers] {
        if {[dict exists $electrical_buffered $name]} { dict unset drivers $name }
    }
    if {![dict size $drivers]} break
    foreach driver_name [dict keys $drivers] {
        set driver [get_pins $driver_name]
        set cell   [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        set larger [next_size $master]
        if {$larger ne ""} {
            replace_cell $cell $larger
            puts "repair: electrical [get_full_name $cell] $master -> $larger"
            continue
        }
        set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
        lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
        set name electrical_[llength $electrical_inserted]
        insert_buffer -buffer_cell $electrical_buffer -load_pins $loads \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name $name -net_name ${name}_net
        set new_driver ""
        set load_net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
        foreach iterm [$load_net getITerms] {
            if {[$iterm isOutputSignal]} { set new_driver [[$iterm getInst] getName] }
        }
        if {$new_driver eq ""} { error "repair: no cell drives the loads of $driver_name" }
        lappend electrical_inserted $new_driver
        dict set electrical_buffered $driver_name 1
        puts "repair: electrical $driver_name ($master) gets $electrical_buffer $new_driver for [llength $loads] loads"
    }
}
puts "repair: [llength $electrical_inserted] buffers for slew and capacitance"


# Resizing only. Pin swaps and new buffers change nets whose extracted
# parasitics the resizer then no longer has, and it judged them far too
# well: on route D, four swaps on the lane sum were predicted to gain
# 0.12 ns and gained nothing once routed and extracted.
repair_timing -setup -setup_margin $repair_setup_margin -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -skip_size_down -skip_pin_swap -verbose

# ------------------------------------------------------------------------------
#  Later clock at capture flip-flops
# ------------------------------------------------------------------------------

# A flip-flop whose input still misses the margin after resizing gets the
# smallest cell in front of its clock pin that covers the shortfall, if the
# paths that it launches keep the margin on top of that delay and its data
# and scan inputs keep the hold reserve on top of it. The delays are those
# of one cell driving one clock pin at the slow corner, and they only shrink
# at the fast corner.
set skew_cells {sg13g2_buf_2 0.18 sg13g2_dlygate4sd1_1 0.37}
set skew_hold_reserve 0.05
set skew_inserted {}
set skew_plan {}

proc pin_slack {pin kind} {
    set value [get_property $pin $kind]
    if {$value eq "" || $value eq "INF"} { return 1e30 }
    return $value
}

proc cell_pin {cell name} {
    return [get_pins -of_objects $cell -filter "lib_pin_name == $name"]
}

set short_ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count 200 \
    -endpoint_path_count 1 -slack_max $repair_setup_margin]
# Path ends last only until the next timing query: read them first
set short_pins {}
foreach path_end $short_ends {
    lappend short_pins [list [$path_end pin] [expr {[$path_end slack] * 1e9}]]
}
foreach short $short_pins {
    lassign $short pin slack
    set pin_name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isSequential] || [get_property $pin lib_pin_name] ne "D"} {
        puts [format "repair: %s keeps %.3f ns, not a flip-flop's data input" $pin_name $slack]
        continue
    }
    set need [expr {$repair_setup_margin - $slack}]
    set chosen ""
    foreach {candidate delay} $skew_cells {
        if {$delay >= $need} { set chosen $candidate; break }
    }
    if {$chosen eq ""} {
        puts [format "repair: %s keeps %.3f ns, more than one cell's delay" $pin_name $slack]
        continue
    }
    set launch [pin_slack [cell_pin $cell Q] slack_max]
    set hold 1e30
    foreach input {D SCD SCE} {
        set hold [expr {min($hold, [pin_slack [cell_pin $cell $input] slack_min])}]
    }
    if {$launch < $delay + $repair_setup_margin || $hold < $delay + $skew_hold_reserve} {
        puts [format "repair: %s keeps %.3f ns; launch slack %.3f, hold slack %.3f ns" $pin_name $slack $launch $hold]
        continue
    }
    lappend skew_plan [list $inst $chosen [cell_pin $cell CLK]]
    puts [format "repair: %s at %.3f ns gets %s (%.2f ns) at its clock; launch slack %.3f, hold slack %.3f ns" \
        $pin_name $slack $chosen $delay $launch $hold]
}

# The timing paths above are gone once the netlist changes, so the cells go
# in after every decision is made
foreach step $skew_plan {
    lassign $step inst chosen sta_clock_pin
    set clock_pin [$inst findITerm CLK]
    lassign [$clock_pin getAvgXY] found x y
    set name clkskew_[llength $skew_inserted]
    insert_buffer -buffer_cell $chosen -load_pins $sta_clock_pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $name -net_name ${name}_net
    # The new cell drives the clock pin's new net; the resizer adds the
    # hierarchy and a number to the name given
    set driver ""
    foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
    }
    if {$driver eq ""} { error "repair: no cell drives the clock pin of [$inst getName]" }
    lappend skew_inserted $driver
}

# ------------------------------------------------------------------------------
#  Hold at the fast corner
# ------------------------------------------------------------------------------

# A hold path still short of the target at the fast corner gets the last
# buffer ahead of its endpoint swapped for the next slower one, a step a
# round, while the setup slack through that buffer keeps the margin plus
# the largest step. The nets stay as routed, so their extracted parasitics
# still hold.
set hold_target     0.03
set hold_step_delay 0.30
set hold_slower     {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_2
                     sg13g2_buf_2 sg13g2_buf_1 sg13g2_buf_1 sg13g2_dlygate4sd1_1}
set hold_resized {}

for {set round 0} {$round < 4} {incr round} {
    set hold_ends [find_timing_paths -path_delay min -corner fast -sort_by_slack -group_path_count 100 \
        -endpoint_path_count 1 -slack_max $hold_target]
    # Path ends last only until the next timing query: read them first. Their
    # pins run from the endpoint back to the clock source.
    set hold_paths {}
    foreach path_end $hold_ends {
        set names {}
        foreach pin [[$path_end path] pins] { lappend names [get_full_name $pin] }
        lappend hold_paths [list [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e9}] $names]
    }
    set hold_plan {}
    foreach hold_path $hold_paths {
        lassign $hold_path end_name slack names
        set found ""
        foreach name $names {
            set pin [get_pins -quiet $name]
            if {$pin eq "" || [get_property $pin direction] ne "output"} continue
            set cell [get_cells -of_objects $pin]
            if {[[[sta::sta_to_db_inst $cell] getMaster] isSequential]} break
            set master [get_property $cell ref_name]
            if {![dict exists $hold_slower $master]} continue
            set found [list $cell $master $pin]
            break
        }
        if {$found eq ""} {
            puts [format "repair: hold %s keeps %.3f ns, no buffer on its path" $end_name $slack]
            continue
        }
        lassign $found cell master pin
        set setup [pin_slack $pin slack_max]
        if {$setup < ($repair_setup_margin + $hold_step_delay) * 1e-9} {
            puts [format "repair: hold %s keeps %.3f ns; setup through %s is %.3f ns" \
                $end_name $slack [get_full_name $cell] [expr {$setup * 1e9}]]
            continue
        }
        dict set hold_plan [get_full_name $cell] [dict get $hold_slower $master]
        puts [format "repair: hold %s at %.3f ns: %s %s -> %s" $end_name $slack \
            [get_full_name $cell] $master [dict get $hold_slower $master]]
    }
    if {![dict size $hold_plan]} break
    dict for {name master} $hold_plan {
        replace_cell [get_cells $name] $master
        lappend hold_resized $name
    }
}
puts [format "repair: hold at the fast corner %.3f ns after %d buffer swaps" \
    [expr {[sta::worst_slack_scene fast min] * 1e9}] [llength $hold_resized]]

# ------------------------------------------------------------------------------
#  Changed cells and nets
# ------------------------------------------------------------------------------

# Resized cells and new cells move and have every net routed again. A cell
# whose pins changed keeps its place, and the nets that left or joined it
# are routed again.
set changed {}
set rewired_nets {}
set moved_pins 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [cell_connections $inst] new_master new_pins
    if {![dict exists $connections $name]} {
        if {$name ni $skew_inserted && $name ni $electrical_inserted} {
            error "repair: $name is a new cell that this stage did not insert"
        }
        lappend changed $inst
        foreach {mterm net} $new_pins { if {$net ne ""} { dict set rewired_nets $net 1 } }
        continue
    }
    lassign [dict get $connections $name] master pins
    if {$master ne $new_master} {
        lappend changed $inst
        foreach {mterm net} $new_pins { if {$net ne ""} { dict set rewired_nets $net 1 } }
    } elseif {$pins ne $new_pins} {
        foreach {mterm net} $pins {mterm2 new_net} $new_pins {
            if {$net ne $new_net} {
                incr moved_pins
                foreach n [list $net $new_net] { if {$n ne ""} { dict set rewired_nets $n 1 } }
            }
        }
    }
}
if {[llength [$block getInsts]] != [dict size $connections] + [llength $skew_inserted] + [llength $electrical_inserted]} {
    error "repair: the cell count changed by more than the clock and electrical buffers"
}

# ------------------------------------------------------------------------------
#  Legalization and wires of the changed nets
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
foreach name [dict keys $rewired_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend rewired $name
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

set summary [open $repair_dir/resized.txt w]
puts $summary "changed [llength $changed] cells ([llength $skew_inserted] new clock cells), $moved_pins pins moved to other nets, [llength $rewired] nets routed again"
foreach inst $changed {
    set name [$inst getName]
    set old [expr {[dict exists $connections $name] ? [lindex [dict get $connections $name] 0] : "new"}]
    puts $summary [format "  %-40s %-20s -> %s" $name $old [[$inst getMaster] getName]]
}
close $summary
puts "repair: changed [llength $changed] cells ([llength $skew_inserted] new clock cells), $moved_pins pins moved to other nets, [llength $rewired] nets routed again"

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
