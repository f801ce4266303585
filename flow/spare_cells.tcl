# ==============================================================================
#  spare_cells.tcl         spare cell clusters on a lattice
# ==============================================================================

proc spare_master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} { error "no master $name" }
    return $found
}

# Clusters on a lattice over the L, clear of the macros and their halos. Each
# cluster holds the gates below and one scan flip-flop. Every spare cell has
# a tie cell of its own, which ties all its inputs low, so that a metal-only
# change that uses one spare leaves the others' nets alone. No output is
# connected, and all of it is dont_touch.
set spare_cells {
    inv_a    sg13g2_inv_1
    inv_b    sg13g2_inv_1
    inv_c    sg13g2_inv_1
    nand2_a  sg13g2_nand2_1
    nand2_b  sg13g2_nand2_1
    nand2_c  sg13g2_nand2_1
    nor2_a   sg13g2_nor2_1
    nor2_b   sg13g2_nor2_1
    nor2_c   sg13g2_nor2_1
    mux2_a   sg13g2_mux2_1
    mux2_b   sg13g2_mux2_1
    a21oi    sg13g2_a21oi_1
    o21ai    sg13g2_o21ai_1
    buf_a    sg13g2_buf_4
    buf_b    sg13g2_buf_4
    flop     sg13g2_sdfrbpq_1
}
set spare_columns 8
set spare_rows    6

set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set keepout [expr {int(($macro_halo + 10.0) * $dbu)}]

proc in_rows {x y} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { return 1 }
    }
    return 0
}

proc near_macro {x y} {
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x > [$box xMin] - $::keepout && $x < [$box xMax] + $::keepout &&
            $y > [$box yMin] - $::keepout && $y < [$box yMax] + $::keepout} { return 1 }
    }
    return 0
}

set spare_insts {}
set spare_nets  {}
set cluster 0
for {set row 0} {$row < $spare_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
        set x [expr {$core_x0 + int(($column + 0.5) * ($core_x1 - $core_x0) / $spare_columns)}]
        set y [expr {$core_y0 + int(($row + 0.5) * ($core_y1 - $core_y0) / $spare_rows)}]
        if {![in_rows $x $y] || [near_macro $x $y]} continue

        set prefix [format "spare_%02d" $cluster]
        incr cluster
        foreach {kind cell} $spare_cells {
            set gate [odb::dbInst_create $block [spare_master $cell] ${prefix}_$kind]
            set tie [odb::dbInst_create $block [spare_master $tie_low_cell] ${prefix}_${kind}_tie]
            set net [odb::dbNet_create $block ${prefix}_${kind}_low]
            [$tie findITerm L_LO] connect $net
            foreach iterm [$gate getITerms] {
                if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                    $iterm connect $net
                }
            }
            lappend spare_nets [$net getName]
            foreach inst [list $gate $tie] {
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                lappend spare_insts $inst
            }
        }
    }
}
# global_connect leaves dont_touch cells alone, so the supplies come first
global_connect
foreach inst $spare_insts { $inst setDoNotTouch 1 }
puts "spare cells: $cluster clusters, [llength $spare_insts] cells with their tie cells"
