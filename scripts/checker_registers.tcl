# ==============================================================================
#  checker_registers.tcl   registers that only assertions read
# ==============================================================================

# Run in Yosys (yosys -c) with RTL, LIBERTY, OUTPUT and optionally TOP in the
# environment.
# The RTL is elaborated with its assertions, and every register that vanishes
# once the assertion cells are removed is listed as checker state.

yosys -import

read_liberty -lib {*}$::env(LIBERTY)
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "bru"}]
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --top $top {*}$::env(RTL)
hierarchy -check -top $top
yosys proc
flatten
opt_clean -purge

set flops  {t:$dff t:$adff t:$dffe t:$adffe t:$sdff t:$sdffe t:$sdffce t:$aldff t:$aldffe t:$dffsr t:$dffsre}
set formal [tee -q -s result.string select -list {t:$check} {t:$assert} {t:$assume} {t:$cover} {t:$live} {t:$fair}]
set before [tee -q -s result.string select -list {*}$flops]

chformal -remove
opt_clean -purge
set after [tee -q -s result.string select -list {*}$flops]

# Names come as bru/$flatten\u_out.$driver$bin_history
set checker {}
foreach cell [split [string trim $before] "\n"] {
    if {$cell ni [split [string trim $after] "\n"]} {
        regsub "^$top/" $cell {} name
        regsub -all {\$flatten\\} $name {} name
        regsub {\$driver\$} $name {} name
        lappend checker $name
    }
}

set handle [open $::env(OUTPUT) w]
puts $handle [join [lsort $checker] "\n"]
close $handle
puts "checker_registers: [llength [split [string trim $formal] "\n"]] assertion cells, [llength $checker] registers read only by them"
