# ==============================================================================
#  corner_parasitics.tcl   extracted parasitics at sign-off's RC corners
# ==============================================================================

# Extracts PARASITICS_DB with the kit's nominal rules and writes one SPEF for
# each flow corner into PARASITICS_DIR, its capacitance scaled as sign-off
# scales it: max RC (1.12) with the slow library, min RC (0.88) with the fast.
# Extraction changes the database in memory, so it runs in a session of its
# own that writes no database.

source [file join [file dirname [info script]] load_tree.tcl]
load_tree_stage $::env(PARASITICS_DB)

set cap_factors {slow 1.12 fast 0.88}
foreach corner [dict keys $corner_libs] {
    if {![dict exists $cap_factors $corner]} {
        error "corner_parasitics: no capacitance factor for corner $corner"
    }
}

set directory $::env(PARASITICS_DIR)
file mkdir $directory
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set applied 1.0
dict for {corner factor} $cap_factors {
    set step [expr {$factor / $applied}]
    adjust_rc -res_factor 1.0 -cc_factor $step -gndc_factor $step
    set applied $factor
    write_spef $directory/$corner.spef
}

dict for {corner factor} $cap_factors {
    read_spef -corner $corner $directory/$corner.spef
}
report_corner_slack
foreach corner [dict keys $corner_libs] {
    puts [format "%-5s worst setup slack %7.3f ns  worst hold slack %7.3f ns" $corner \
        [expr {[sta::worst_slack_scene $corner max] * 1e9}] \
        [expr {[sta::worst_slack_scene $corner min] * 1e9}]]
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3

# With PARASITICS_HOLD_FLOOR given, hold below it at any corner fails
if {[info exists ::env(PARASITICS_HOLD_FLOOR)]} {
    foreach corner [dict keys $corner_libs] {
        set hold [expr {[sta::worst_slack_scene $corner min] * 1e9}]
        if {$hold < $::env(PARASITICS_HOLD_FLOOR)} {
            error [format "corner_parasitics: hold at %s is %.3f ns, below %s ns" $corner $hold $::env(PARASITICS_HOLD_FLOOR)]
        }
    }
}
