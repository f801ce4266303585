# ==============================================================================
#  load_tree.tcl           stage loading once the clock tree is built
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

# ------------------------------------------------------------------------------
#  Scan enable
# ------------------------------------------------------------------------------

# Sign-off holds scan_en_i constant in both modes, so no path from it is ever
# timed there. The flow leaves it free only so that the shift paths get their
# hold repair. Its setup at the functional period would otherwise be repaired
# for nothing, through thousands of scan enable pins.
proc free_scan_enable_setup {} {
    global scan_enable_port
    set_false_path -setup -from [get_ports $scan_enable_port]
}

# ------------------------------------------------------------------------------
#  Stage database
# ------------------------------------------------------------------------------

# The SDC propagates the clock and counts the port budgets from the tree's
# mean arrival once clock_tree_built is set
proc load_tree_stage {database} {
    set ::clock_tree_built 1
    load_stage $database
    free_scan_enable_setup
}
