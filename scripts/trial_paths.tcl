# ==============================================================================
#  trial_paths.tcl         worst paths of named groups on a stage database
# ==============================================================================

# TRIAL_DB names the database, TRIAL_GROUPS a list of {label to-pattern}
# pairs; each group's worst setup path at the slow corner is printed. On a
# placed database the parasitics are estimated from placement. With
# TRIAL_SPEF_DIR, which holds one SPEF for each corner (CORNER.spef, as
# flow/corner_parasitics.tcl writes them), the database is taken as one with
# its clock tree built, and each corner reads its SPEF.
if {[info exists ::env(TRIAL_SPEF_DIR)]} {
    source [file join [file dirname [info script]] .. flow load_tree.tcl]
    load_tree_stage $::env(TRIAL_DB)
    foreach corner [dict keys $corner_libs] {
        set spef [file join $::env(TRIAL_SPEF_DIR) $corner.spef]
        if {![file exists $spef]} { error "trial_paths: no SPEF $spef for corner $corner" }
        read_spef -corner $corner $spef
    }
} else {
    source [file join [file dirname [info script]] .. flow load.tcl]
    load_stage $::env(TRIAL_DB)
    estimate_parasitics -placement
}

foreach corner [dict keys $corner_libs] {
    puts [format "%-5s worst setup slack %7.3f ns, worst hold slack %7.3f ns" $corner \
        [expr {[sta::worst_slack_scene $corner max] * 1e9}] [expr {[sta::worst_slack_scene $corner min] * 1e9}]]
}

foreach {label pattern} $::env(TRIAL_GROUPS) {
    set pins [get_pins -quiet $pattern]
    if {![llength $pins]} { error "group $label: no pin matches $pattern" }
    puts "\n== $label: [llength $pins] endpoints matching $pattern"
    report_checks -path_delay max -corner slow -to $pins -format end -group_path_count 3
    report_checks -path_delay max -corner slow -to $pins -fields {fanout cap slew} -digits 3
}
