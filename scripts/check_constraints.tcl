# ==============================================================================
#  check_constraints.tcl   one mode's constraints against a placed database
# ==============================================================================

source flow/load.tcl

set database $::env(CHECK_DB)
set mode     $::env(CHECK_MODE)
set sdc      [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/bru_$mode.sdc"}]
read_db $database
source $platform_dir/setRC.tcl

# The mode is read as sign-off reads it, with its own case analysis
unset ::flow_scan_enable_free

# ------------------------------------------------------------------------------
#  Reading
# ------------------------------------------------------------------------------

# Every message while reading is a fault, most often a name that matches
# nothing in the netlist
sta::redirect_string_begin
set read_failed [catch {read_sdc $sdc} read_error]
set messages [string trim [sta::redirect_string_end]]
if {$read_failed} {
    append messages "\n$read_error"
}

# ------------------------------------------------------------------------------
#  Coverage
# ------------------------------------------------------------------------------

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set coverage [string trim [sta::redirect_string_end]]

# ------------------------------------------------------------------------------
#  Verdict
# ------------------------------------------------------------------------------

set faults 0
foreach {label text} [list "reading $sdc" $messages "check_setup" $coverage] {
    if {$text eq ""} {
        puts "$mode: $label clean"
        continue
    }
    incr faults
    puts "$mode: $label FAILED"
    foreach line [lrange [split $text "\n"] 0 19] { puts "  $line" }
}
if {$faults} {
    error "constraints of mode $mode: $faults checks failed"
}
