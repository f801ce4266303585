# ==============================================================================
#  read_back_sta.tcl       netlist, SDC and SPEF in OpenSTA
# ==============================================================================

foreach library $::env(READ_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(READ_NETLIST)
link_design $::env(READ_TOP)
read_sdc $::env(READ_SDC)
read_spef $::env(READ_SPEF)

# ------------------------------------------------------------------------------
#  Annotation
# ------------------------------------------------------------------------------

# A driver without a net or without a load has nothing to annotate (the clock
# tree's load cells, an unread input port), so it is counted apart
proc load_count {name} {
    set pin [sta::find_pin $name]
    set net [$pin net]
    if {$net eq "NULL"} {
        set term [$pin term]
        if {$term eq "NULL"} { return 0 }
        set net [$term net]
        if {$net eq "NULL"} { return 0 }
    }
    set loads 0
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
        if {[[$pins next] is_load]} { incr loads }
    }
    $pins finish
    set terms [$net term_iterator]
    while {[$terms has_next]} {
        if {[[[$terms next] pin] is_load]} { incr loads }
    }
    $terms finish
    return $loads
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set unloaded 0
set listing 0
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
        set listing 1
        continue
    }
    set name [string trim $line]
    if {!$listing || $name eq ""} continue
    if {[load_count $name] == 0} {
        incr unloaded
    } else {
        lappend unannotated $name
    }
}
if {[llength $unannotated]} {
    error "loaded nets without parasitics ([llength $unannotated]): [lrange $unannotated 0 19]"
}
puts "report every loaded net annotated, $unloaded drivers without a load"

# ------------------------------------------------------------------------------
#  Slack
# ------------------------------------------------------------------------------

report_checks -path_delay min_max -digits 3
puts "report setup WNS [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns,\
      hold WNS [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"
