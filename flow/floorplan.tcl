# ==============================================================================
#  floorplan.tcl           L-shaped outline, macros and pins
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

# ------------------------------------------------------------------------------
#  Netlist
# ------------------------------------------------------------------------------

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
}
read_verilog $build_dir/synth/$design.v
link_design $design
source $platform_dir/setRC.tcl
read_sdc $func_sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Hierarchical synthesis keeps registers whose only loads lie outside their
# module, such as unused bits of a wide capture register. Sweep them, list
# them, and make sure that none is left.
proc unloaded_flops {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                set loaded 1
            }
        }
        if {!$loaded} { lappend found [$inst getName] }
    }
    return $found
}

set swept [unloaded_flops $block]
file mkdir $build_dir/floorplan
set report [open $build_dir/floorplan/swept_flops.txt w]
puts $report [join $swept "\n"]
close $report
puts "[llength $swept] flip-flops without loads, listed in floorplan/swept_flops.txt"
eliminate_dead_logic
if {[llength [unloaded_flops $block]]} {
    error "flip-flops without loads remain after dead logic removal"
}

# Synthesis buffers are rebuilt by repair after placement
remove_buffers
report_cell_usage

# ------------------------------------------------------------------------------
#  Outline
# ------------------------------------------------------------------------------

set arm_width     [expr {$die_width - $notch_width}]
set arm_height    [expr {$die_height - $notch_height}]
set die_polygon   [list 0 0  $die_width 0  $die_width $arm_height  $arm_width $arm_height \
                        $arm_width $die_height  0 $die_height]

# Core corners go inwards onto whole sites and rows, so that rows end exactly
# at the core edges
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site] ne "NULL"} { set site_master [$lib findSite $site] }
}
set site_width  [expr {double([$site_master getWidth]) / $dbu}]
set site_height [expr {double([$site_master getHeight]) / $dbu}]
proc snap_in {value step direction} {
    set count [expr {$value / $step}]
    set count [expr {$direction > 0 ? ceil($count - 1e-9) : floor($count + 1e-9)}]
    return [format %.3f [expr {$count * $step}]]
}

set core_x0 [snap_in $core_margin $site_width 1]
set core_y0 [snap_in $core_margin $site_height 1]
set core_x1 [snap_in [expr {$die_width - $core_margin}] $site_width -1]
set core_y1 [snap_in [expr {$die_height - $core_margin}] $site_height -1]
set core_xa [snap_in [expr {$arm_width - $core_margin}] $site_width -1]
set core_ya [snap_in [expr {$arm_height - $core_margin}] $site_height -1]
set core_polygon  [list $core_x0 $core_y0  $core_x1 $core_y0  $core_x1 $core_ya  $core_xa $core_ya \
                        $core_xa $core_y1  $core_x0 $core_y1]

initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $site

foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
set_routing_layers -signal $signal_layers -clock $signal_layers

# ------------------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------------------

# Core edges and placement grid, both from the rows, since the core corners
# are snapped to whole sites and rows
set row_x0 1e12
set row_y0 1e12
set row_x1 0
set row_y1 0
set notch_y 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_x0 [expr {min($row_x0, [$box xMin])}]
    set row_y0 [expr {min($row_y0, [$box yMin])}]
    set row_x1 [expr {max($row_x1, [$box xMax])}]
    set row_y1 [expr {max($row_y1, [$box yMax])}]
    if {[$box xMax] > $arm_width * $dbu} {
        set notch_y [expr {max($notch_y, [$box yMax])}]
    }
}
set site_width_dbu  [$site_master getWidth]
set site_height_dbu [$site_master getHeight]

set edge_x(left)    $row_x0
set edge_x(right)   $row_x1
set edge_y(bottom)  $row_y0
set edge_y(top)     $row_y1
set edge_y(notch)   $notch_y

dict for {role rule} $macro_roles {
    lassign $rule master_name name_pattern side_x side_y orient inset
    if {$inset eq ""} { set inset 0 }
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $name_pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro role $role matches [llength $found] instances of $master_name named $name_pattern"
    }
    set inst   [lindex $found 0]
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]

    # Flush against the named edges, then onto the grid towards the inside
    if {$side_x eq "left"} {
        set x $edge_x(left)
    } else {
        set x [expr {$edge_x(right) - $width}]
    }
    set inset_dbu [expr {round($inset * $dbu)}]
    if {$side_y eq "bottom"} {
        set y [expr {$edge_y(bottom) + $inset_dbu}]
    } else {
        set y [expr {$edge_y($side_y) - $height - $inset_dbu}]
    }
    set x [expr {$row_x0 + int(floor(double($x - $row_x0) / $site_width_dbu)) * $site_width_dbu}]
    set y [expr {$row_y0 + int(floor(double($y - $row_y0) / $site_height_dbu)) * $site_height_dbu}]

    place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "macro %-12s %-40s %-3s at %9.2f %9.2f" $role [$inst getName] $orient \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Halos: no row within the halo of any macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ------------------------------------------------------------------------------
#  Pins
# ------------------------------------------------------------------------------

# Pins are placed one by one in bus order, since the pin placer does not
# handle a polygon die
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach port [get_ports $pattern] { lappend matched [get_full_name $port] }
        set matched [lsort -dictionary $matched]
        if {![llength $matched]} { error "pin pattern $pattern matches no port" }
        lappend names {*}$matched
    }
    return $names
}
set above_names  [port_names $left_pins_above]
set below_names  [port_names $left_pins_below]
set bottom_names [port_names $bottom_pins]
set placed_names [concat [list $clock_pin] $above_names $below_names $bottom_names]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed_names} {
        error "port [$bterm getName] has no edge in the pin settings"
    }
}

# The clock enters at the middle of the left edge, with the inputs around it.
# Pin centers are put on the routing tracks of their layers.
proc on_track {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}
set left_size  [list $pin_length $pin_width]
set left_x     [expr {$pin_length / 2.0}]
set clock_y    [on_track [expr {$die_height / 2.0}] $track_pitch_y]
place_pin -pin_name $clock_pin -layer $pin_layer_left -location [list $left_x $clock_y] \
    -pin_size $left_size -force_to_die_boundary
set offset 0
foreach name $above_names {
    incr offset
    place_pin -pin_name $name -layer $pin_layer_left -pin_size $left_size -force_to_die_boundary \
        -location [list $left_x [on_track [expr {$clock_y + $offset * $left_pin_pitch}] $track_pitch_y]]
}
set offset 0
foreach name $below_names {
    incr offset
    place_pin -pin_name $name -layer $pin_layer_left -pin_size $left_size -force_to_die_boundary \
        -location [list $left_x [on_track [expr {$clock_y - $offset * $left_pin_pitch}] $track_pitch_y]]
}

# Outputs are spread evenly between the statistics RAM and the short sweep
# RAM, clear of their halos
set gap_start 0
set gap_end   1e12
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] != $edge_y(bottom)} continue
    if {[$box xMin] == $edge_x(left)} {
        set gap_start [expr {[$box xMax] / double($dbu) + $macro_halo}]
    } else {
        set gap_end [expr {[$box xMin] / double($dbu) - $macro_halo}]
    }
}
set bottom_pitch [expr {($gap_end - $gap_start) / ([llength $bottom_names] + 1)}]
if {$bottom_pitch < 2.0} {
    error "no room for the output pins between the bottom macros"
}
set bottom_size [list $pin_width $pin_length]
set bottom_y    [expr {$pin_length / 2.0}]
set offset 0
foreach name $bottom_names {
    incr offset
    place_pin -pin_name $name -layer $pin_layer_bottom -pin_size $bottom_size -force_to_die_boundary \
        -location [list [on_track [expr {$gap_start + $offset * $bottom_pitch}] $track_pitch_x] $bottom_y]
}

# ------------------------------------------------------------------------------
#  Result
# ------------------------------------------------------------------------------

report_design_area
write_db $build_dir/floorplan/$design.odb
