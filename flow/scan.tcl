# ==============================================================================
#  scan.tcl                scan flip-flops in place of plain ones
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]
load_stage $build_dir/floorplan/$design.odb

# ------------------------------------------------------------------------------
#  Scan replacement
# ------------------------------------------------------------------------------

# Must run before the power grid, since scan_replace fails on a database
# that already holds one.
scan_replace

# ------------------------------------------------------------------------------
#  Result
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [$master getName] eq $clock_gate_cell} continue
    if {[$master getName] ne $scan_flop} {
        lappend plain "[$inst getName] ([$master getName])"
    }
}
if {[llength $plain]} {
    error "[llength $plain] flip-flops are not $scan_flop, first [lindex $plain 0]"
}
report_cell_usage
write_db $build_dir/scan/$design.odb
