# ==============================================================================
#  clock_balance.tcl       clock arrival estimate and subtree balance
# ==============================================================================

# Clock arrivals for the subtree balance. On the larger die the
# placement estimate put the flip-flops within 0.34 ns, and the routed tree
# spread them over 0.46 ns, with the latest subtree carrying a delay cell that
# it did not need. A global route of the whole design predicted the routed
# spread to within 0.01 ns, so that level balances on it.
proc clock_parasitics {} {
    global clock_balance_estimate signal_layers layer_adjustments
    if {$clock_balance_estimate eq "global_route"} {
        set_routing_layers -signal $signal_layers -clock $signal_layers
        foreach {layer adjustment} $layer_adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        global_route -allow_congestion
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
}

proc flop_clock_arrivals {block flop_master} {
    set arrivals {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $flop_master} continue
        lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    }
    return $arrivals
}

proc mean {values} {
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    return [expr {$sum / [llength $values]}]
}

proc tree_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc branch_sinks {net} {
    global clock_gate_cell
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]/[[$iterm getMTerm] getName]
        set output [$inst findITerm X]
        if {[[$inst getMaster] isBlock] || [[$iterm getMTerm] getName] eq "CLK"} {
            if {[[$inst getMaster] getName] ne $clock_gate_cell} { lappend pins [get_pins $name] }
        } elseif {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend pins {*}[branch_sinks [$output getNet]]
        }
    }
    return $pins
}

proc sinks_arrival {pins} {
    set arrivals {}
    foreach pin $pins { lappend arrivals [get_property $pin arrival_max_rise] }
    return [mean $arrivals]
}

proc net_load_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend pins $iterm }
    }
    return $pins
}

# A branch is its sinks and the pins at its head. Each round puts one cell
# in front of the head of every branch that arrives early, a buffer first
# and delay cells after it, and the new cell's input becomes the head.
set balance_tolerance 0.06
set balance_rounds    6
set branch_buffer     sg13g2_buf_4
set delay_cells {
    sg13g2_dlygate4sd3_1 0.75
    sg13g2_dlygate4sd2_1 0.47
    sg13g2_dlygate4sd1_1 0.37
    sg13g2_buf_2         0.18
}
set balance_cells 0

proc balance_branches {branches target prefix} {
    global balance_tolerance balance_rounds branch_buffer delay_cells balance_cells dbu clock_balance_estimate
    set cells {}
    for {set round 1} {$round <= $balance_rounds} {incr round} {
        set updated {}
        set inserted 0
        # On global-route parasitics a buffer insertion fails (an FPE in
        # OpenROAD's resizer), so the round's shortfalls are read first and
        # the cells go in on the placement estimate
        set shortfalls {}
        foreach branch $branches {
            lappend shortfalls [expr {$target - [sinks_arrival [lindex $branch 0]]}]
        }
        if {$clock_balance_estimate eq "global_route"} {
            estimate_parasitics -placement
        }
        foreach branch $branches shortfall $shortfalls {
            lassign $branch sinks head buffered
            set cell ""
            if {$shortfall > $balance_tolerance} {
                if {!$buffered} {
                    set cell $branch_buffer
                } else {
                    foreach {candidate delay} $delay_cells {
                        if {$delay <= $shortfall + $balance_tolerance / 2} { set cell $candidate; break }
                    }
                }
            }
            if {$cell eq ""} {
                lappend updated $branch
                continue
            }
            set sum_x 0.0
            set sum_y 0.0
            set pins {}
            foreach iterm $head {
                lassign [$iterm getAvgXY] found x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
            set location [list [expr {$sum_x / [llength $head] / $dbu}] [expr {$sum_y / [llength $head] / $dbu}]]
            insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
                -buffer_name ${prefix}_$balance_cells -net_name ${prefix}net_$balance_cells
            set new_cell [[tree_driver [[lindex $head 0] getNet]] getInst]
            incr balance_cells
            incr inserted
            lappend cells [$new_cell getName]
            lappend updated [list $sinks [list [$new_cell findITerm A]] 1]
        }
        set branches $updated
        clock_parasitics
        puts "$prefix round $round: $inserted cells"
        if {$inserted == 0} break
    }
    return $cells
}

# Branches below the clock gates, for a balance after the tree is built. A
# gate whose output already drives one balance cell has its buffer.
proc gate_branches {block} {
    global clock_gate_cell
    set branches {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
        set net [[$inst findITerm GCLK] getNet]
        set loads [net_load_pins $net]
        set buffered [expr {[llength $loads] == 1 && [string match clkbal* [[[lindex $loads 0] getInst] getName]]}]
        lappend branches [list [branch_sinks $net] $loads $buffered]
    }
    return $branches
}
