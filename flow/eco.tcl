# ==============================================================================
#  eco.tcl                 functional patch and spares on the routed base
# ==============================================================================

source [file join [file dirname [info script]] load_tree.tcl]
load_tree_stage $::env(ECO_BASE)

set_dont_use $dont_use_cells
set eco_dir $build_dir/eco
file mkdir $eco_dir

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
#  Patch commands
# ------------------------------------------------------------------------------

set patch_insts     {}
set patch_registers {}
set patch_nets      {}
set rewired_nets    {}
set removed_insts   {}

proc master {name} {
    set found [$::db findMaster $name]
    if {$found eq "NULL"} { error "no master $name" }
    return $found
}

proc inst {name} {
    set found [$::block findInst $name]
    if {$found eq "NULL"} { error "no instance $name in the layout" }
    return $found
}

proc patch_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        lappend ::patch_nets $name
    }
    return $net
}

proc pin_net {name pin} {
    set iterm [[inst $name] findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "$name/$pin has no net" }
    return $net
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    return [$bterm getNet]
}

proc constant_net {value} {
    set name [expr {$value ? "eco_high" : "eco_low"}]
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set cell [expr {$value ? $::tie_high_cell : $::tie_low_cell}]
        set tie [odb::dbInst_create $::block [master $cell] eco_tie_$value]
        lappend ::patch_insts $tie
        set net [patch_net $name]
        [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
    }
    return $net
}

proc patch_gate {name cell} {
    lappend ::patch_insts [odb::dbInst_create $::block [master $cell] $name]
}

# A new register takes the scan flip-flop of the layout. Its clock comes from
# the tree leaf of its nearest peer once it is placed.
proc patch_register {name peers} {
    set register [odb::dbInst_create $::block [master $::scan_flop] $name]
    lappend ::patch_insts $register
    [$register findITerm Q] connect [patch_net [lindex [split $name \$] 0]]
    lappend ::patch_registers [list $register $peers]
}

proc patch_connect {name pin net} {
    [[inst $name] findITerm $pin] connect $net
    lappend ::patch_nets [$net getName]
}

proc patch_rewire {name pin net} {
    set iterm [[inst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    lappend ::patch_nets [$old getName]
    lappend ::rewired_nets [$old getName]
}

# ------------------------------------------------------------------------------
#  Patch
# ------------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route -start_incremental

source $::env(ECO_PATCH)

# ------------------------------------------------------------------------------
#  Dead gates
# ------------------------------------------------------------------------------

# A gate goes when none of its outputs has a load or a port. Antenna diodes
# on a dead net go with it. Registers, clock gates and macros stay.
proc live_load {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[[$iterm getInst] getMaster] getName] eq $::antenna_diode} continue
        return 1
    }
    return 0
}

set antenna_diode sg13g2_antennanp
set removed {}

# Only the drivers of nets that lost a load are candidates, and then the
# drivers of a removed gate's inputs. Clock tree dummy loads, which never had
# an output net, stay.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return {}
}

set candidates {}
foreach name $rewired_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} { lappend candidates {*}[driver_of $net] }
}
while {[llength $candidates]} {
    set gate [lindex $candidates 0]
    set candidates [lrange $candidates 1 end]
    if {[lsearch -exact $removed_insts $gate] >= 0} continue
    set cell [$gate getMaster]
    if {[$cell isBlock] || [$cell isSequential] || [$cell getType] ne "CORE" || [$gate isDoNotTouch]} continue
    set dead 1
    set dead_nets {}
    foreach iterm [$gate getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[live_load $net]} { set dead 0 }
        lappend dead_nets $net
    }
    if {!$dead || ![llength $dead_nets]} continue

    foreach net $dead_nets {
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {[[$inst getMaster] getName] eq $antenna_diode} {
                lappend removed "[$inst getName] $antenna_diode"
                odb::dbInst_destroy $inst
            }
        }
    }
    foreach iterm [$gate getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isOutputSignal] || [$net getSigType] in {POWER GROUND}} continue
        lappend patch_nets [$net getName]
        lappend candidates {*}[driver_of $net]
    }
    lappend removed "[$gate getName] [$cell getName]"
    lappend removed_insts $gate
    odb::dbInst_destroy $gate
    foreach net $dead_nets { odb::dbNet_destroy $net }
}

# ------------------------------------------------------------------------------
#  Patch placement
# ------------------------------------------------------------------------------

# Each new cell starts at the centre of the cells it connects to, new ones
# included after the first pass
proc centre_of {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || ![$peer isPlaced]} continue
            lassign [$peer getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} { return {} }
    return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                 [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

foreach pass {1 2 3} {
    foreach inst $patch_insts {
        set centre [centre_of $inst]
        if {[llength $centre]} {
            $inst setLocation {*}$centre
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $patch_insts {
    if {![$inst isPlaced]} { error "[$inst getName] has no placed neighbour" }
}

# ------------------------------------------------------------------------------
#  Clock and scan of new registers
# ------------------------------------------------------------------------------

# A new register takes the clock net of its nearest peer, a leaf of the same
# gated tree, and the peer's branch of the scan enable tree, and goes into
# the scan chain just ahead of that peer
proc distance {one two} {
    lassign [$one getLocation] x1 y1
    lassign [$two getLocation] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

set chain_file [open $::env(ECO_CHAINS_IN)]
set chain_text [read $chain_file]
close $chain_file

foreach entry $patch_registers {
    lassign $entry register peers
    set nearest {}
    foreach name $peers {
        set peer [inst $name]
        if {$nearest eq "" || [distance $register $peer] < [distance $register $nearest]} {
            set nearest $peer
        }
    }
    if {$nearest eq ""} { error "[$register getName] has no clock peer in the layout" }

    set clock [[$nearest findITerm CLK] getNet]
    [$register findITerm CLK] connect $clock
    lappend patch_nets [$clock getName]

    set scan_in [[$nearest findITerm SCD] getNet]
    set scan_enable [[$nearest findITerm SCE] getNet]
    [$nearest findITerm SCD] disconnect
    [$register findITerm SCD] connect $scan_in
    [$register findITerm SCE] connect $scan_enable
    [$nearest findITerm SCD] connect [[$register findITerm Q] getNet]
    lappend patch_nets [$scan_in getName] [$scan_enable getName]

    set peer_line "  [$nearest getName]\n"
    set at [string first $peer_line $chain_text]
    if {$at < 0} { error "[$nearest getName] is on no scan chain" }
    set chain_text [string replace $chain_text $at $at "  [$register getName]\n "]
    puts "[$register getName]: clock [$clock getName], scan ahead of [$nearest getName]"
}

# Chain lengths follow their members
set lines {}
set header -1
foreach line [split [string trimright $chain_text \n] \n] {
    if {[regexp {^chain } $line]} {
        set header [llength $lines]
        set count 0
    } else {
        incr count
        set lines [lreplace $lines $header $header \
            [regsub {length \d+} [lindex $lines $header] "length $count"]]
    }
    lappend lines $line
}
set chain_file [open $eco_dir/scan_chains.txt w]
puts $chain_file [join $lines \n]
close $chain_file

# ------------------------------------------------------------------------------
#  Spare cells
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] spare_cells.tcl]
lappend patch_nets {*}$spare_nets

# ------------------------------------------------------------------------------
#  Legalization
# ------------------------------------------------------------------------------

# Every cell of the base is locked, so that only the patch and the spares
# move to legal sites
set new_insts [concat $patch_insts $spare_insts]
set held {}
foreach inst [$block getInsts] {
    if {$inst in $new_insts} continue
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
foreach inst $new_insts { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
#  Patch timing on the placement estimate
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set patch_pins [get_pins -of_objects [get_cells [lmap inst $patch_insts {$inst getName}]]]
report_checks -through $patch_pins -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
report_checks -through $patch_pins -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3

# ------------------------------------------------------------------------------
#  Route
# ------------------------------------------------------------------------------

# Every net whose pins changed or moved is routed again
set rerouted {}
foreach name [lsort -unique $patch_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend rerouted $name
}
puts "nets routed again: [llength $rerouted]"
global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt

set route_arguments [list -output_drc $eco_dir/route_drc.rpt -output_maze $eco_dir/maze.log -verbose 1]
detailed_route {*}$route_arguments

set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas $antenna_diode
    detailed_route {*}$route_arguments
    incr antenna_rounds
}
check_antennas -report_file $eco_dir/antennas.rpt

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

write_db  $eco_dir/$design.odb
write_def $eco_dir/$design.def

set summary [open $eco_dir/patch.txt w]
puts $summary "added [llength $patch_insts] patch cells"
foreach inst $patch_insts { puts $summary "  [$inst getName] [[$inst getMaster] getName]" }
puts $summary "added [llength $spare_insts] spare cells"
puts $summary "removed [llength $removed] cells"
foreach line $removed { puts $summary "  $line" }
puts $summary "routed again [llength $rerouted] nets"
close $summary

# ------------------------------------------------------------------------------
#  Reports
# ------------------------------------------------------------------------------

puts "router violations after the last round: [drt::detailed_route_num_drvs]"
if {![design_is_routed]} {
    error "the design has unrouted nets"
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/$design.spef
foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $eco_dir/$design.spef
}
report_corner_slack
foreach corner [dict keys $corner_libs] {
    puts [format "%-5s worst hold slack %7.3f ns" $corner [expr {[sta::worst_slack_scene $corner min] * 1e9}]]
}
set patch_pins [get_pins -of_objects [get_cells [lmap inst $patch_insts {$inst getName}]]]
report_checks -through $patch_pins -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
report_checks -through $patch_pins -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cell_usage
