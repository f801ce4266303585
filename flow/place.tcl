# ==============================================================================
#  place.tcl               global placement, scan chains and repair
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]
load_stage $build_dir/grid/$design.odb

set_dont_use $dont_use_cells
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
#  First placement
# ------------------------------------------------------------------------------

# A wirelength-driven placement gives the locations that the scan chains and
# the tie cells are ordered by.
global_placement -density $place_density -skip_io

# ------------------------------------------------------------------------------
#  Scan chains and tie cells
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_chains.tcl]
source [file join [file dirname [info script]] tie_cells.tcl]

# ------------------------------------------------------------------------------
#  Timing-driven placement
# ------------------------------------------------------------------------------

buffer_ports
global_placement -timing_driven -routability_driven -density $place_density

# ------------------------------------------------------------------------------
#  Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -max_utilization $max_utilization

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization

# Rebuffering can string dozens of single-fanout buffers along a path and then
# fail on it. Those chains are removed, and the remaining misses are repaired
# by sizing alone. remove_buffers gets names only, since without any it
# strips every buffer.
set chained {}
foreach inst [$block getInsts] {
    if {![string match *rebuffer* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            if {[$other getInst] ne $inst && [string match *rebuffer* [[$other getInst] getName]]} {
                lappend chained [$inst getName]
            }
        }
    }
}
set chained [lsort -unique $chained]
puts "[llength $chained] chained rebuffer cells removed"
if {[llength $chained]} {
    remove_buffers {*}$chained
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization -skip_buffering
}

# ------------------------------------------------------------------------------
#  Result
# ------------------------------------------------------------------------------

# New buffers and ties join the supply nets
global_connect

estimate_parasitics -placement
report_corner_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_cell_usage
write_db $build_dir/global_place/$design.odb
