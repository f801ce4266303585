# ==============================================================================
#  cts.tcl                 clock tree, SRAM taps and repair
# ==============================================================================

source [file join [file dirname [info script]] load_tree.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
load_stage $build_dir/detail_place/$design.odb
free_scan_enable_setup

set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
#  SRAM capture registers
# ------------------------------------------------------------------------------

# Every SRAM read is registered at once, in a flip-flop that belongs at the
# macro's pins. The placer pulls these flip-flops towards their loads, up to
# 300 um from the pin, which breaks the 64 fF limit of A_DOUT and spends the
# read path's 1.3 ns on wire. Each one goes beside its pin, just outside the
# halo, and the legalizer finds it a site there before the tree is built.
set halo_dbu [expr {round($macro_halo * $dbu)}]
set capture_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro_box [$inst getBBox]
    set macro_middle [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
    foreach pin [$inst getITerms] {
        if {![string match A_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
        lassign [$pin getAvgXY] found pin_x pin_y
        foreach load [[$pin getNet] getITerms] {
            set flop [$load getInst]
            if {[[$flop getMaster] getName] ne $scan_flop} continue
            set width  [[$flop getMaster] getWidth]
            set height [[$flop getMaster] getHeight]
            if {$pin_y < $macro_middle} {
                set y [expr {[$macro_box yMin] - $halo_dbu - $height}]
            } else {
                set y [expr {[$macro_box yMax] + $halo_dbu}]
            }
            $flop setLocation [expr {$pin_x - $width / 2}] $y
            incr capture_count
        }
    }
}
puts "$capture_count SRAM capture flip-flops moved to their pins"

# ------------------------------------------------------------------------------
#  Clock gate placement
# ------------------------------------------------------------------------------

# Each clock gate goes to the centroid of its flip-flops, so that its gated
# subtree is short and the root tree ends at evenly spread points. The
# placer puts a gate near its enable logic instead, up to a few hundred um
# from its flip-flops.
set gate_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$load isInputSignal]} continue
        lassign [$load getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        incr sinks
    }
    if {$sinks == 0} { error "clock gate [$inst getName] drives nothing" }
    set master [$inst getMaster]
    $inst setLocation [expr {$sum_x / $sinks - [$master getWidth] / 2}] \
                      [expr {$sum_y / $sinks - [$master getHeight] / 2}]
    incr gate_count
}
puts "$gate_count clock gates moved to the centroids of their flip-flops"
detailed_placement
check_placement

# ------------------------------------------------------------------------------
#  SRAM clock pins
# ------------------------------------------------------------------------------

# The tree builder balances macro clock pins against the flip-flops. The
# SRAMs are wanted about 0.5 ns ahead of the logic, so their clock pins are
# taken off the clock net here and tapped again once the tree is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm A_CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        error "SRAM [$inst getName] has no connected A_CLK"
    }
    lappend sram_clock_pins $pin
    $pin disconnect
}
puts "[llength $sram_clock_pins] SRAM clock pins held out of the tree"

# ------------------------------------------------------------------------------
#  Tree
# ------------------------------------------------------------------------------

# Liberty allows a fanout of 8 on every net, the clock included, so each leaf
# buffer takes at most 8 sinks. All tree buffers are sg13g2_buf_8. The 16x
# buffer that the builder picks by default doubled the tree's area, and the
# root tree, which toggles even at idle, counts against the idle power.
set leaf_fanout      8
set leaf_diameter    60
set buffer_distance  150
set tree_buffer      sg13g2_buf_8

clock_tree_synthesis -root_buf $tree_buffer -buf_list [list $tree_buffer] \
    -sink_clustering_enable -sink_clustering_size $leaf_fanout \
    -sink_clustering_max_diameter $leaf_diameter \
    -distance_between_buffers $buffer_distance -repair_clock_nets

# ------------------------------------------------------------------------------
#  Root tree delay buffers
# ------------------------------------------------------------------------------

# The builder balances the gated subtrees with delay buffers on the root
# tree, above the clock gates, where they toggle in every cycle. In the first
# routed run they took 1.0 mW of the 2.4 mW drawn at idle (21.9% of full load
# against the 15% target), while the flip-flops' spread from 5% to 95% was
# about the same without them. They are removed, and hold repair takes the
# few flip-flops that then clock early.
set delay_buffers {}
foreach inst [$block getInsts] {
    if {[string match *delaybuf* [$inst getName]]} { lappend delay_buffers [get_cells [$inst getName]] }
}
puts "[llength $delay_buffers] delay buffers removed from the root tree"

# Without arguments remove_buffers strips every buffer, the tree's too
if {[llength $delay_buffers]} {
    remove_buffers {*}$delay_buffers
}

# ------------------------------------------------------------------------------
#  Fanout
# ------------------------------------------------------------------------------

# Where the branches of a small gated tree are short, the builder puts no
# buffer on its inner branch points, and its root then drives up to 32 leaf
# buffers. Such loads are split into groups of at most 8 by position, each
# behind a new buffer, until every clock net keeps the limit.
proc split_group {loads count} {
    if {$count <= 1} { return [list $loads] }
    set xs {}
    set ys {}
    foreach load $loads {
        lassign [$load getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set keyed {}
    foreach load $loads x $xs y $ys {
        lappend keyed [list [expr {$span_x >= $span_y ? $x : $y}] $load]
    }
    set sorted {}
    foreach entry [lsort -integer -index 0 $keyed] { lappend sorted [lindex $entry 1] }
    set first_count [expr {$count / 2}]
    set cut [expr {int(round(double([llength $sorted]) * $first_count / $count))}]
    return [concat [split_group [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
                   [split_group [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

proc clock_net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INPUT"} { lappend loads $iterm }
    }
    return $loads
}

set split_buffers 0
set wide_nets {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net ne "NULL" && [llength [clock_net_loads $net]] > $leaf_fanout} { lappend wide_nets $net }
}
while {[llength $wide_nets]} {
    set net [lindex $wide_nets 0]
    set wide_nets [lrange $wide_nets 1 end]
    set loads [clock_net_loads $net]
    if {[llength $loads] <= $leaf_fanout} continue
    set groups [split_group $loads [expr {([llength $loads] + $leaf_fanout - 1) / $leaf_fanout}]]
    foreach group $groups {
        set pins {}
        set sum_x 0
        set sum_y 0
        foreach load $group {
            lappend pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
            lassign [$load getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        set location [list [expr {double($sum_x) / [llength $group] / $dbu}] \
                           [expr {double($sum_y) / [llength $group] / $dbu}]]
        insert_buffer -buffer_cell $tree_buffer -load_pins $pins -location $location \
            -buffer_name clkbuf_split_$split_buffers -net_name clknet_split_$split_buffers
        incr split_buffers
    }
    lappend wide_nets $net
}
puts "$split_buffers buffers split wide clock nets"

# The ungated flip-flops (the SRAM read strobes and the reset synchronizer)
# share one leaf net. At four lanes it spread over 1.6 mm, and the strobe of a
# coefficient RAM saw 194 ps of clock slew at the typical corner, against the
# sign-off's 150 ps. An ungated leaf net whose flip-flops spread further than
# clock_leaf_span gets a buffer beside each of them.
proc below_clock_gate {net} {
    global clock_gate_cell
    while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { return 0 }
        if {[[$driver getMaster] getName] eq $clock_gate_cell} { return 1 }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
        set net [$input getNet]
    }
}

set span_buffers 0
if {$clock_leaf_span > 0} {
    set long_nets {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [below_clock_gate $net]} continue
        set flops {}
        set xs {}
        set ys {}
        foreach load [clock_net_loads $net] {
            if {[[[$load getInst] getMaster] getName] ne $scan_flop} continue
            lassign [$load getAvgXY] found x y
            lappend flops $load
            lappend xs $x
            lappend ys $y
        }
        if {[llength $flops] < 2} continue
        set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                          [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$spread > $clock_leaf_span * $dbu} { lappend long_nets $flops }
    }
    foreach flops $long_nets {
        foreach load $flops {
            lassign [$load getAvgXY] found x y
            insert_buffer -buffer_cell $tree_buffer \
                -load_pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name clkbuf_span_$span_buffers -net_name clknet_span_$span_buffers
            incr span_buffers
        }
    }
}
puts "$span_buffers buffers split long leaf nets"

# ------------------------------------------------------------------------------
#  Root tree leaves
# ------------------------------------------------------------------------------

# The root tree's last buffers drive clock gates, whose clock pins are small,
# and like the rest of the root tree they toggle in every cycle. The 4x
# buffer is enough for them and took another 0.19 mW off the idle clock
# power at the slow corner, for 0.04 ns more spread at the flip-flops.
set root_leaf_buffer sg13g2_buf_4
set root_leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set output_net [[$inst findITerm X] getNet]
    if {$output_net eq "NULL"} continue
    foreach load [$output_net getITerms] {
        if {[[[$load getInst] getMaster] getName] eq $clock_gate_cell} {
            lappend root_leaves [get_cells [$inst getName]]
            break
        }
    }
}
foreach leaf $root_leaves {
    replace_cell $leaf $root_leaf_buffer
}
puts "[llength $root_leaves] root tree leaves resized to $root_leaf_buffer"

# ------------------------------------------------------------------------------
#  Constraints with the tree
# ------------------------------------------------------------------------------

# The port budgets follow the mean clock arrival, which exists only now
set ::clock_tree_built 1
read_sdc $func_sdc
free_scan_enable_setup

clock_parasitics

# ------------------------------------------------------------------------------
#  Subtree balance
# ------------------------------------------------------------------------------

# The gated subtrees are one to four buffers deep, and the builder's own
# balancing puts its delay buffers on the root tree, where they toggle at
# idle. Delay goes instead below each clock gate, between the gate and its
# subtree, so that it stops with the gate. The six ungated flip-flops have a
# branch of their own from the root, delayed in the same way. Each branch
# below the target gets a buffer at its loads and then delay cells in front
# of it, one a round, until its flip-flops' mean arrival at the slow corner
# lies within the tolerance of the latest branch.

# Branches: each gate's output net, and the net below the root buffer that
# feeds the ungated flip-flops
set branches {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
    set net [[$inst findITerm GCLK] getNet]
    lappend branches [list [branch_sinks $net] [net_load_pins $net] 0]
}
set ungated_tops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_flop} continue
    set net [[$inst findITerm CLK] getNet]
    set top NULL
    while {1} {
        set driver [tree_driver $net]
        if {$driver eq "NULL"} break
        set driver_inst [$driver getInst]
        if {[[$driver_inst getMaster] getName] eq $clock_gate_cell} { set top NULL; break }
        set top $net
        set net [[$driver_inst findITerm A] getNet]
    }
    if {$top ne "NULL" && [lsearch -exact $ungated_tops $top] < 0} { lappend ungated_tops $top }
}
if {[llength $ungated_tops] != 1} {
    error "the ungated flip-flops hang on [llength $ungated_tops] root branches, not one"
}
set net [lindex $ungated_tops 0]
lappend branches [list [branch_sinks $net] [net_load_pins $net] 0]

set balance_target 0.0
foreach branch $branches {
    set balance_target [expr {max($balance_target, [sinks_arrival [lindex $branch 0]])}]
}
puts [format "subtree balance target %.3f ns at the slow corner" $balance_target]
set subtree_cells [balance_branches $branches $balance_target clkbal]
puts "[llength $subtree_cells] cells balance the subtrees"

# ------------------------------------------------------------------------------
#  SRAM taps
# ------------------------------------------------------------------------------

# The clock gates sit at the end of the root tree, one gate delay and one
# balanced subtree ahead of their flip-flops. Each SRAM clock pin joins a
# root-tree net that feeds a clock gate and has a free load: of those within
# reach of the pin, the one whose arrival at the slow corner lies closest to
# 0.5 ns ahead of the flip-flops' mean. A tap that is still early gets a
# buffer at the pin and delay cells in front of it, like a subtree.
set sram_lead  0.5
estimate_parasitics -placement
set tap_reach  150.0
set tap_target [expr {[mean [flop_clock_arrivals $block $scan_flop]] - $sram_lead}]

file mkdir $build_dir/cts
set taps [open $build_dir/cts/sram_taps.txt w]
foreach pin $sram_clock_pins {
    lassign [$pin getAvgXY] found sram_x sram_y
    set best_net   NULL
    set best_miss  1e18
    set near_net   NULL
    set near_distance 1e18
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
        set gate_pin [$inst findITerm CLK]
        set net [$gate_pin getNet]
        if {[llength [$net getITerms]] - 1 >= $leaf_fanout} continue
        lassign [$gate_pin getAvgXY] found x y
        set distance [expr {double(abs($x - $sram_x) + abs($y - $sram_y)) / $dbu}]
        if {$distance < $near_distance} {
            set near_distance $distance
            set near_net      $net
        }
        if {$distance > $tap_reach} continue
        set miss [expr {abs([get_property [get_pins [$inst getName]/CLK] arrival_max_rise] - $tap_target)}]
        if {$miss < $best_miss} {
            set best_miss $miss
            set best_net   $net
        }
    }
    if {$best_net eq "NULL"} {
        set best_net $near_net
    }
    if {$best_net eq "NULL"} {
        error "no root-tree net with a free load for [[$pin getInst] getName]"
    }
    $pin connect $best_net
    puts $taps [format "%-50s %s" [[$pin getInst] getName] [$best_net getName]]
}
close $taps
estimate_parasitics -placement

set tap_branches {}
foreach pin $sram_clock_pins {
    set sta_pin [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
    lappend tap_branches [list [list $sta_pin] [list $pin] 0]
}
set tap_cells [balance_branches $tap_branches $tap_target clktap]
puts "[llength $tap_cells] cells delay the SRAM taps"

puts "after the tree, before repair"
report_corner_slack

# ------------------------------------------------------------------------------
#  Repair
# ------------------------------------------------------------------------------

# The margins cover extraction against the placement estimate: the SRAM
# pins' limits (64 fF on A_DOUT, 0.6 ns on the inputs) were missed by up to
# 24% after routing without them
set slew_margin 10
set cap_margin  25
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $max_utilization
estimate_parasitics -placement

# Setup is repaired by sizing and pin swaps only. Rebuffering here strung
# chains of 30 single-fanout buffers on side paths of the stats_shift cone,
# and hold repair then lost another 0.4 ns on them.
repair_timing -setup -setup_margin $route_setup_margin -max_utilization $max_utilization -skip_buffering
estimate_parasitics -placement

# Both corners are loaded, so hold is repaired at slow and fast together.
# The margin covers the placement estimate against extracted parasitics.
# At 0.05 ns, the SRAM data pins kept 1.6 ps of hold at the fast corner once
# the routed database was extracted (run 08): the margin is 0.10 ns.
set hold_margin 0.10
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
#  Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_corner_slack

# report_clock_skew counts the clock gates' CLK pins as sinks, so the spread
# of the flip-flops themselves is printed further down
report_clock_skew
report_clock_latency -clocks clk
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_cell_usage

# Clock arrival at the flip-flops and the SRAMs, slow corner
set arrivals  [flop_clock_arrivals $block $scan_flop]
set flop_mean [mean $arrivals]
puts [format "flip-flop clock arrival: %d pins, min %.3f ns, mean %.3f ns, max %.3f ns" [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] $flop_mean [tcl::mathfunc::max {*}$arrivals]]
foreach pin $sram_clock_pins {
    set name [[$pin getInst] getName]/A_CLK
    set arrival [get_property [get_pins $name] arrival_max_rise]
    puts [format "%-55s %.3f ns, %.3f ns ahead of the mean" $name $arrival [expr {$flop_mean - $arrival}]]
}

write_db $build_dir/cts/$design.odb
