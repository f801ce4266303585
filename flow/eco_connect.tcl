# ==============================================================================
#  eco_connect.tcl         metal-only patch joined onto spare cells
# ==============================================================================

source [file join [file dirname [info script]] load_tree.tcl]
load_tree_stage $::env(ECO_RELEASED)

set eco_dir $layout_dir
file mkdir $eco_dir

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
#  Patch commands
# ------------------------------------------------------------------------------

set new_nets    {}
set lost_nets   {}
set gained_pins {}
set used_spares {}
set joins       {}

proc eco_inst {name} {
    set found [$::block findInst $name]
    if {$found eq "NULL"} { error "no instance $name in the released layout" }
    return $found
}

# Moves one pin onto a net. A net named eco_* is created on first use, and
# any other net must exist in the released layout. The pin's old net has
# lost a pin, so its wires are routed again. An existing net that only gains
# pins keeps its wires and gets a branch to each new pin. A load that moves
# names the net it leaves, which must be its net in the released layout.
proc eco_join {name pin net_name {from ""}} {
    set inst [eco_inst $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "$name has no pin $pin" }

    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        if {![string match eco_* $net_name]} { error "no net $net_name in the released layout" }
        set net [odb::dbNet_create $::block $net_name]
        lappend ::new_nets $net_name
    }
    if {[string match spare_* $name] && $name ni $::used_spares} {
        lappend ::used_spares $name
    }
    $inst setDoNotTouch 0

    set old [$iterm getNet]
    if {$from ne "" && ($old eq "NULL" || [$old getName] ne $from)} {
        error "$name/$pin is not on $from"
    }
    if {$old ne "NULL"} {
        if {[$old getName] eq $net_name} { error "$name/$pin is already on $net_name" }
        $iterm disconnect
        if {[$old getName] ni $::lost_nets} { lappend ::lost_nets [$old getName] }
    }
    $iterm connect $net
    lappend ::gained_pins [list $net_name $name $pin]
    lappend ::joins [format "  %-26s %-8s %-28s (was %s)" $name $pin $net_name \
        [expr {$old eq "NULL" ? "open" : [$old getName]}]]
}

source $::env(ECO_PATCH)

foreach name $used_spares { [eco_inst $name] setDoNotTouch 1 }

# ------------------------------------------------------------------------------
#  Nets to route
# ------------------------------------------------------------------------------

# A new net or a net that lost a pin is routed whole. A net that only gained
# pins is routed from its nearest old pin, its old wires kept.
proc pin_centre {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

set plan [open $eco_dir/nets.txt w]
set whole [lsort -unique [concat $new_nets $lost_nets]]
foreach name $whole {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "net $name vanished" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts $plan "whole $name"
}

set branches [dict create]
foreach gained $gained_pins {
    lassign $gained name inst pin
    if {$name in $whole} continue
    dict lappend branches $name "$inst/$pin"
}
dict for {name pins} $branches {
    set net [$block findNet $name]
    set xs 0
    set ys 0
    foreach pin $pins {
        lassign [split $pin /] inst_name pin_name
        lassign [pin_centre [[eco_inst $inst_name] findITerm $pin_name]] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
    }
    set cx [expr {$xs / [llength $pins]}]
    set cy [expr {$ys / [llength $pins]}]

    set tap ""
    set best 1e18
    foreach iterm [$net getITerms] {
        set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {$key in $pins} continue
        lassign [pin_centre $iterm] x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best} {
            set best $distance
            set tap $key
        }
    }
    if {$tap eq ""} { error "net $name has no old pin to branch from" }
    puts $plan "branch $name $tap $pins"
}
close $plan

# ------------------------------------------------------------------------------
#  Joined database
# ------------------------------------------------------------------------------

write_db  $eco_dir/joined.odb
write_def $eco_dir/joined.def

set summary [open $eco_dir/joins.txt w]
puts $summary "spares used: [lsort $used_spares]"
puts $summary "pins joined:"
foreach line $joins { puts $summary $line }
close $summary
puts "eco: [llength $used_spares] spares, [llength $whole] nets routed whole, [dict size $branches] branched"
