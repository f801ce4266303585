# ==============================================================================
#  tie_cells.tcl           tie cells shared by neighboring loads
# ==============================================================================

# Every flip-flop has a reset pin, so one without a reset in the RTL is tied
# high. A tie cell for each load would add thousands of cells, so loads are
# taken in placement order and each group of up to tie_fanout shares one.

set dbu [$block getDbUnitsPerMicron]

proc load_location {object} {
    if {[string match "*dbBTerm*" $object]} {
        set box [$object getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [[$object getInst] getLocation]
}

set old_ties {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [list $tie_low_cell $tie_high_cell]} { lappend old_ties $inst }
}

set added 0
foreach tie $old_ties {
    set master [$tie getMaster]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} { set output $iterm }
    }
    set pin_name [[$output getMTerm] getName]
    set net      [$output getNet]
    if {$net eq "NULL"} {
        odb::dbInst_destroy $tie
        continue
    }

    # Loads in serpentine order through bands, as the scan chains are
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $output} continue
        lappend loads $iterm
    }
    foreach bterm [$net getBTerms] { lappend loads $bterm }
    set ordered {}
    foreach load $loads {
        lassign [load_location $load] x y
        set band [expr {int($y / ($scan_band_height * $dbu))}]
        lappend ordered [list $band [expr {$band % 2 ? -$x : $x}] $load]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]

    for {set first 0} {$first < [llength $ordered]} {incr first $tie_fanout} {
        set group [lrange $ordered $first [expr {$first + $tie_fanout - 1}]]
        set new       [odb::dbInst_create $block $master "tie_shared_$added"]
        set group_net [odb::dbNet_create $block "tie_shared_net_$added"]
        [$new findITerm $pin_name] connect $group_net
        set sum_x 0
        set sum_y 0
        foreach entry $group {
            set load [lindex $entry 2]
            lassign [load_location $load] x y
            incr sum_x $x
            incr sum_y $y
            $load disconnect
            $load connect $group_net
        }
        $new setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $new setPlacementStatus PLACED
        incr added
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
}
puts "tie cells: [llength $old_ties] replaced by $added, at most $tie_fanout loads each"
