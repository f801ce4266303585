# ==============================================================================
#  scan_chains.tcl         scan chains stitched in placement order
# ==============================================================================

set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
#  Order
# ------------------------------------------------------------------------------

# Serpentine through bands of the core, left to right in even bands and right
# to left in odd ones, so that each chain is a compact run of neighbors
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_flop} continue
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($scan_band_height * $dbu))}]
    lappend flops [list $band [expr {$band % 2 ? -$x : $x}] $inst]
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
set total [llength $flops]
if {$total < $scan_chains} {
    error "only $total scan flip-flops for $scan_chains chains"
}

# ------------------------------------------------------------------------------
#  Stitching
# ------------------------------------------------------------------------------

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

set scan_enable [port_net $block $scan_enable_port]
file mkdir $build_dir/global_place
set report [open $build_dir/global_place/scan_chains.txt w]
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $scan_chains}]
    set members {}
    foreach entry [lrange $flops $start [expr {$end - 1}]] { lappend members [lindex $entry 2] }
    set start $end

    # A chain must not end on a synchronizer stage, whose output would then
    # reach a port beside the next stage
    set last [llength $members]
    while {[incr last -1] >= 0} {
        if {![string match $scan_no_end_pattern [[lindex $members $last] getName]]} break
    }
    if {$last < 0} {
        error "chain $chain holds only synchronizer stages"
    }
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

    set previous [port_net $block "$scan_in_port\[$chain\]"]
    foreach inst $members {
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    # The scan output leaves its tie cell for the last flip-flop. The RTL ties
    # all scan outputs to one net, whose tie cell goes with its last port.
    set bterm [$block findBTerm "$scan_out_port\[$chain\]"]
    set old_net [$bterm getNet]
    if {$old_net ne "NULL"} {
        $bterm disconnect
        if {![llength [$old_net getBTerms]]} {
            set drivers [$old_net getITerms]
            set ties_only 1
            foreach iterm $drivers {
                set cell [[[$iterm getInst] getMaster] getName]
                if {$cell ni [list $tie_low_cell $tie_high_cell]} { set ties_only 0 }
            }
            if {$ties_only} {
                foreach iterm $drivers { odb::dbInst_destroy [$iterm getInst] }
                odb::dbNet_destroy $old_net
            }
        }
    }
    $bterm connect $previous

    puts $report "chain $chain length [llength $members] in $scan_in_port\[$chain\] out $scan_out_port\[$chain\]"
    foreach inst $members { puts $report "  [$inst getName]" }
    puts [format "scan chain %d: %d flip-flops, %s to %s" $chain [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report
