# ==============================================================================
#  clock_skew.tcl          clock arrival and skew at one corner
# ==============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set corner   $::env(CLOCK_CORNER)
set limit    $::env(CLOCK_SKEW_LIMIT)
set sdc_file [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : $func_sdc}]
set report   [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "$build_dir/clock/skew_$corner.txt"}]
set clock    clk

proc fail {message} {
    global corner
    puts "clock_skew: $corner FAIL: $message"
    exit 1
}

if {![string is double -strict $limit]} { fail "skew limit '$limit' is not a number of ns" }

proc need_file {path} {
    if {![file isfile $path]} { fail "missing file $path" }
    return $path
}

# ------------------------------------------------------------------------------
#  Libraries of the corner
# ------------------------------------------------------------------------------

# One corner a session, so that each arrival comes from its own libraries
set corners [dict merge $corner_libs {typical {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}}]
if {![dict exists $corners $corner]} { fail "unknown corner '$corner', expected one of [dict keys $corners]" }
lassign [dict get $corners $corner] cell_lib sram_suffix
read_liberty [need_file $platform_dir/lib/$cell_lib.lib]
foreach master $sram_masters {
    read_liberty [need_file $sram_dir/lib/${master}_$sram_suffix.lib]
}

# ------------------------------------------------------------------------------
#  Design
# ------------------------------------------------------------------------------

# A routed database gets extracted parasitics. A netlist (the test cases) is
# timed on pin loads alone.
if {[info exists ::env(CLOCK_NETLIST)]} {
    set design $::env(CLOCK_NETLIST)
    read_lef [need_file $platform_dir/lef/sg13g2_tech.lef]
    read_lef [need_file $platform_dir/lef/sg13g2_stdcell.lef]
    foreach master $sram_masters {
        read_lef [need_file $sram_dir/lef/$master.lef]
    }
    read_verilog [need_file $design]
    link_design $::env(CLOCK_TOP)
    set parasitics "none, netlist without layout"
} else {
    set design [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$layout_dir/$design.odb"}]
    read_db [need_file $design]
    source [need_file $platform_dir/setRC.tcl]
    extract_parasitics -ext_model_file [need_file $platform_dir/rcx_patterns.rules]

    # The timer sees pin loads alone until the extracted parasitics are read
    # back from a SPEF file
    file mkdir [file dirname $report]
    set spef [file rootname $report].spef
    write_spef $spef
    read_spef $spef
    file delete $spef
    set parasitics "extracted with rcx_patterns.rules, nominal RC"
}

# Functional mode as signed off: tree built, scan_en_i held at 0
set ::clock_tree_built 1
set ::flow_scan_enable_free 0
read_sdc [need_file $sdc_file]
if {![llength [get_clocks -quiet $clock]]} { fail "no clock $clock in $sdc_file" }

# ------------------------------------------------------------------------------
#  Clock pins
# ------------------------------------------------------------------------------

proc clocked_by {pin clock} {
    foreach found [get_property $pin clocks] {
        if {[get_name $found] eq $clock} { return 1 }
    }
    return 0
}

# The cell that ends the pin's chain of buffers and inverters, or "port"
# when the chain starts at a port with no clock gate on the way
proc clock_driver {pin} {
    set net [get_nets -quiet -of_objects $pin]
    while {[llength $net]} {
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $drivers]} {
            return [expr {[llength [get_ports -quiet -of_objects $net]] ? "port" : "undriven"}]
        }
        set cell [get_cells -of_objects [lindex $drivers 0]]
        set master [get_lib_cells -of_objects $cell]
        if {![get_property $master is_buffer] && ![get_property $master is_inverter]} {
            return [get_property $cell ref_name]
        }
        set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
    return "undriven"
}

# Arrival is the late rising arrival, with the derates of the constraints
# A spare flip-flop has its clock pin on a tie cell. It is listed apart, and
# any other clock pin without an arrival is a fault.
set registers {}
set unclocked {}
set held {}
set ungated {}
set tie_cells {sg13g2_tielo sg13g2_tiehi}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} continue
    set name [get_full_name $pin]
    if {![clocked_by $pin $clock]} {
        if {[clock_driver $pin] in $tie_cells} {
            lappend held $name
        } else {
            lappend unclocked $name
        }
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    lappend registers [list $name $arrival]
    if {[clock_driver $pin] eq "port"} { lappend ungated [list $name $arrival] }
}

# Registers on port paths, which the chip's clock tree must meet
set port_exclude {rst_ni scan_en_i test_mode_i scan_in_i* scan_out_o*}
proc excluded {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}
set data_inputs {}
set clock_ports [lmap port [get_property [get_clocks $clock] sources] { get_full_name $port }]
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    if {[excluded $name $port_exclude]} continue
    lappend data_inputs $port
}
set data_outputs {}
foreach port [all_outputs] {
    if {[excluded [get_full_name $port] $port_exclude]} continue
    lappend data_outputs $port
}
set port_cells {}
if {[llength $data_inputs]} {
    foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        dict set port_cells [get_full_name [get_cells -quiet -of_objects [get_property $path endpoint]]] 1
    }
}
if {[llength $data_outputs]} {
    foreach path [find_timing_paths -to $data_outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        dict set port_cells [get_full_name [get_cells -quiet -of_objects [get_property $path startpoint]]] 1
    }
}
set port_registers {}
foreach register $registers {
    set cell [file dirname [lindex $register 0]]
    if {[dict exists $port_cells $cell]} { lappend port_registers $register }
}

set srams {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] ne "A_CLK"} continue
        set name [get_full_name $pin]
        if {![clocked_by $pin $clock]} {
            lappend unclocked $name
            continue
        }
        lappend srams [list $name [get_property $pin arrival_max_rise]]
    }
}

# ------------------------------------------------------------------------------
#  Figures
# ------------------------------------------------------------------------------

set faults {}
if {[llength $unclocked]} {
    lappend faults "clock pins without an arrival of $clock: [llength $unclocked] ([lrange $unclocked 0 4])"
}
if {![llength $registers]} {
    lappend faults "no register clocked by $clock"
    set figures "no registers"
} else {
    set registers [lsort -real -index 1 $registers]
    lassign [lindex $registers 0] first_name first
    lassign [lindex $registers end] last_name last
    set sum 0.0
    foreach register $registers { set sum [expr {$sum + [lindex $register 1]}] }
    set mean [expr {$sum / [llength $registers]}]
    set skew [expr {$last - $first}]
    if {$skew > $limit} {
        lappend faults [format "skew %.3f ns over the limit %.3f ns" $skew $limit]
    }
    set figures [format "%d registers from %.3f to %.3f ns, mean %.3f ns" [llength $registers] $first $last $mean]
    if {[llength $port_registers]} {
        set offsets [lmap register $port_registers { expr {[lindex $register 1] - $mean} }]
        set port_span [format "%d port registers %+.3f to %+.3f ns from the mean" [llength $port_registers] \
            [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
        append figures ", $port_span"
    }
    if {[llength $srams]} {
        set leads [lmap sram $srams { expr {$mean - [lindex $sram 1]} }]
        append figures [format ", %d SRAM taps %.3f to %.3f ns ahead" [llength $srams] \
            [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
    }
    if {[llength $held]} {
        append figures ", [llength $held] clock pins held at a tie cell"
    }
}

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------

file mkdir [file dirname $report]
set out [open $report w]
puts $out "Clock $clock at the $corner corner ($cell_lib, SRAM $sram_suffix)"
puts $out "Design      $design"
puts $out "Parasitics  $parasitics"
puts $out "Constraints $sdc_file"
puts $out "Arrival     late, rising edge, from the clock port, OCV derates of the constraints, in ns"
puts $out ""
if {[llength $registers]} {
    puts $out [format "%-12s %6d" "Registers" [llength $registers]]
    puts $out [format "%-12s %9.3f  %s" "Min" $first $first_name]
    puts $out [format "%-12s %9.3f" "Mean" $mean]
    puts $out [format "%-12s %9.3f  %s" "Max" $last $last_name]
    puts $out [format "%-12s %9.3f" "Skew" $skew]
    puts $out [format "%-12s %9.3f" "Limit" $limit]
    puts $out ""
    puts $out "SRAM clock pins, with their lead on the registers' mean"
    foreach sram $srams {
        lassign $sram name arrival
        puts $out [format "  %-60s %9.3f %9.3f" $name $arrival [expr {$mean - $arrival}]]
    }
}
puts $out ""
puts $out "Registers on port paths, with their offset from the registers' mean"
foreach register [lsort -real -index 1 $port_registers] {
    lassign $register name arrival
    puts $out [format "  %-60s %9.3f %+9.3f" $name $arrival [expr {$arrival - $mean}]]
}
puts $out ""
puts $out "Registers without a clock gate"
foreach register $ungated { puts $out [format "  %-60s %9.3f" {*}$register] }
puts $out ""
puts $out "Clock pins without an arrival"
foreach name $unclocked { puts $out "  $name" }
puts $out ""
puts $out "Clock pins held at a tie cell"
foreach name $held { puts $out "  $name" }
puts $out ""
puts $out "Every register"
foreach register $registers { puts $out [format "  %-60s %9.3f" {*}$register] }
close $out

if {[llength $faults]} { fail "[join $faults {; }]; $figures" }
puts [format "clock_skew: %s PASS: skew %.3f ns within the limit %.3f ns; %s" $corner $skew $limit $figures]
