# ==============================================================================
#  eco_final.tcl           patched database, its checks and timing
# ==============================================================================

source [file join [file dirname [info script]] load_tree.tcl]

set eco_dir $layout_dir

# ------------------------------------------------------------------------------
#  Patched database
# ------------------------------------------------------------------------------

load_tree_stage $eco_dir/wired.odb
write_db  $eco_dir/$design.odb
write_def $eco_dir/$design.def
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
#  Checks
# ------------------------------------------------------------------------------

check_placement -verbose
if {![design_is_routed]} {
    error "the patched design has unrouted nets"
}
drt::check_drc -output_file $eco_dir/drc.rpt
set markers [regexp -all -line {^violation type} [exec cat $eco_dir/drc.rpt]]
puts "eco: design rule markers $markers"
if {$markers} { error "the patched wiring breaks $markers design rules" }

check_antennas -report_file $eco_dir/antennas.rpt

# ------------------------------------------------------------------------------
#  Timing
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/$design.spef
foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $eco_dir/$design.spef
}
report_corner_slack
foreach corner [dict keys $corner_libs] {
    puts [format "%-5s worst hold slack %7.3f ns" $corner [expr {[sta::worst_slack_scene $corner min] * 1e9}]]
}

# Worst paths through each spare the patch uses
set used [split [string trim [exec sed -n {s/^spares used: //p} $eco_dir/joins.txt]]]
foreach name $used {
    set inst [$block findInst $name]
    if {[[$inst getMaster] isSequential]} {
        set through [list -to [get_pins $name/D]]
        set after   [list -from [get_pins $name/CLK]]
    } else {
        set through [list -through [get_pins -filter "direction == output" $name/*]]
        set after   {}
    }
    foreach corner [dict keys $corner_libs] {
        foreach delay {max min} {
            foreach selection [list $through $after] {
                if {![llength $selection]} continue
                puts "== $name $corner $delay $selection"
                report_checks {*}$selection -corner $corner -path_delay $delay -fields {slew cap} -digits 3
            }
        }
    }
}
report_checks -path_delay min -group_path_count 3 -digits 3
report_checks -path_delay max -group_path_count 3 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
