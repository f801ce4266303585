# ==============================================================================
#  load.tcl                libraries, corners and stage loading
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# ------------------------------------------------------------------------------
#  Timing views
# ------------------------------------------------------------------------------

define_corners {*}[dict keys $corner_libs]
dict for {corner names} $corner_libs {
    lassign $names cell_lib sram_suffix
    read_liberty -corner $corner $platform_dir/lib/$cell_lib.lib
    foreach master $sram_masters {
        read_liberty -corner $corner $sram_dir/lib/${master}_$sram_suffix.lib
    }
}

# ------------------------------------------------------------------------------
#  Stage database
# ------------------------------------------------------------------------------

proc load_stage {database} {
    global platform_dir func_sdc
    read_db $database
    source $platform_dir/setRC.tcl
    read_sdc $func_sdc
}

# ------------------------------------------------------------------------------
#  Slack by corner
# ------------------------------------------------------------------------------

proc report_corner_slack {} {
    global corner_libs
    foreach corner [dict keys $corner_libs] {
        puts [format "%-5s setup WNS %7.3f ns  TNS %9.3f ns   hold WNS %7.3f ns  TNS %9.3f ns" $corner \
            [expr {min(0.0, [sta::worst_slack_scene $corner max]) * 1e9}] \
            [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e9}] \
            [expr {min(0.0, [sta::worst_slack_scene $corner min]) * 1e9}] \
            [expr {[sta::total_negative_slack_scene_cmd $corner min] * 1e9}]]
    }
}
