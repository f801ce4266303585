# ==============================================================================
#  reset_paths.tcl         edge-asserted reset at the SRAM pins
# ==============================================================================

# RESET_DB names the database and RESET_SPEF_DIR a folder with one SPEF for
# each corner (CORNER.spef). The reset that is asserted at a clock edge
# reaches the SRAM pins through the flip-flops' clear arcs, which sign-off
# leaves untimed, so their hold is timed here with those arcs enabled. Hold
# below RESET_SLACK_FLOOR (0 ns unless given) at any corner fails. Their
# setup needs no check: the same edge closes every SRAM enable through
# gates_open, a plain path that sign-off times, and the macros check their
# other pins only while enabled.
source [file join [file dirname [info script]] .. flow load_tree.tcl]
load_tree_stage $::env(RESET_DB)
foreach corner [dict keys $corner_libs] {
    set spef [file join $::env(RESET_SPEF_DIR) $corner.spef]
    if {![file exists $spef]} { error "reset_paths: no SPEF $spef for corner $corner" }
    read_spef -corner $corner $spef
}
set floor [expr {[info exists ::env(RESET_SLACK_FLOOR)] ? $::env(RESET_SLACK_FLOOR) : 0.0}]

set ::sta_preset_clear_arcs_enabled 1

# Reset source and SRAM inputs
set source [get_pins -quiet u_reset_sync/edge_q*/CLK]
if {[llength $source] != 1} { error "reset_paths: [llength $source] clock pins match u_reset_sync/edge_q*" }
set macro_pins {}
foreach inst [get_cells -hierarchical -quiet *u_macro] {
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
        if {[string match *BIST* [get_full_name $pin]] || [string match */A_CLK [get_full_name $pin]]} continue
        lappend macro_pins $pin
    }
}
if {![llength $macro_pins]} { error "reset_paths: no SRAM input pin found" }
puts "reset_paths: [llength $macro_pins] SRAM input pins"

# Worst path of each kind at each corner
set status 0
foreach corner [dict keys $corner_libs] {
    foreach {kind delay} {hold min} {
        set paths [find_timing_paths -path_delay $delay -corner $corner -from $source -to $macro_pins]
        if {![llength $paths]} { error "reset_paths: no $kind path from the reset to the SRAM pins at $corner" }
        set path  [lindex $paths 0]
        set slack [expr {[$path slack] * 1e9}]
        set pin   [get_full_name [$path pin]]
        set verdict [expr {$slack < $floor ? "FAIL" : "PASS"}]
        if {$slack < $floor} { set status 1 }
        puts [format "reset_paths: %s %-5s %-5s slack %7.3f ns at %s (floor %.3f ns)" $verdict $corner $kind $slack $pin $floor]
    }
}
report_checks -path_delay min -corner fast -from $source -to $macro_pins -digits 3
if {$status} { error "reset_paths: a reset path to an SRAM pin is below the floor" }
