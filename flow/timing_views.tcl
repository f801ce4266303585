# ==============================================================================
#  timing_views.tcl        Liberty model of a corner, SDC of a mode
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# VIEW_CORNER and VIEW_MODE name the session, and VIEW is lib or sdc
set view   $::env(VIEW)
set corner $::env(VIEW_CORNER)
set mode   $::env(VIEW_MODE)
set views_dir $build_dir/views
file mkdir $views_dir

# ------------------------------------------------------------------------------
#  One corner
# ------------------------------------------------------------------------------

# Each corner is written in a session of its own. With both loaded, the fast
# model takes the slow corner's clock to output and hides hold misses at the
# chip level.
lassign [dict get $corner_libs $corner] cell_lib sram_suffix
read_liberty $platform_dir/lib/$cell_lib.lib
foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_$sram_suffix.lib
}
read_db $layout_dir/$design.odb

# The timer uses extracted parasitics only once they are read as SPEF, so
# each model reads its corner's hand-off SPEF: max RC with the slow cells and
# min RC with the fast ones
set rc_corner [dict get {slow max fast min} $corner]
read_spef $views_dir/${design}_$rc_corner.spef

# ------------------------------------------------------------------------------
#  Constraints
# ------------------------------------------------------------------------------

# The mode's own SDC, with scan_en_i held as at sign-off
set ::flow_scan_enable_free 0
set ::clock_tree_built 1
set sdc_file constraints/bru_$mode.sdc

# The model is written without the SDC's driving cells, because
# write_timing_model folds the clock port's driver into every arc, and the
# chip supplies its own drivers
if {$view eq "lib"} {
    set source [open $sdc_file]
    set lines {}
    foreach line [split [read $source] "\n"] {
        if {![string match "set_driving_cell *" [string trim $line]]} { lappend lines $line }
    }
    close $source
    set sdc_file $views_dir/${design}_${mode}_${corner}_undriven.sdc
    set sink [open $sdc_file w]
    puts $sink [join $lines "\n"]
    close $sink
}
read_sdc $sdc_file

# ------------------------------------------------------------------------------
#  View
# ------------------------------------------------------------------------------

if {$view eq "lib"} {
    write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
    file delete $sdc_file
} else {
    write_sdc -no_timestamp $views_dir/${design}_$mode.sdc
}
