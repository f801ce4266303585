# -----------------------------------------------------------------------------
# power_report.tcl  Power of one workload from its activity
# -----------------------------------------------------------------------------

# Design
foreach library $::env(POWER_LIBERTY) {
  read_liberty $library
}

if {[info exists ::env(POWER_ODB)]} {
  read_db $::env(POWER_ODB)
} else {
  foreach lef $::env(POWER_LEF) {
    read_lef $lef
  }
  read_verilog $::env(POWER_NETLIST)
  link_design $::env(POWER_TOP)
}

# The tree exists only in a database that has been through clock tree synthesis
set ::clock_tree_built [expr {[info exists ::env(POWER_CLOCK_TREE)] && $::env(POWER_CLOCK_TREE)}]
read_sdc $::env(POWER_SDC)

# Parasitics
if {[info exists ::env(POWER_RCX)]} {
  extract_parasitics -ext_model_file $::env(POWER_RCX)
  set parasitics "extracted"
} elseif {[info exists ::env(POWER_ODB)]} {
  source $::env(POWER_RC)
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  set parasitics "none, pin loads only"
}

# Activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
with_output_to_variable text { report_activity_annotation }
set annotated 0
set unannotated 0
foreach line [split $text "\n"] {
  if {[llength $line] != 2 || ![string is integer [lindex $line 1]]} continue
  if {[lindex $line 0] eq "unannotated"} {
    set unannotated [lindex $line 1]
  } else {
    incr annotated [lindex $line 1]
  }
}

# Power by group, macros apart
report_power > $::env(POWER_OUT).rpt
set total [lindex [sta::design_power [sta::cmd_scene]] 3]
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set macro_power 0.0
foreach macro $macros {
  set macro_power [expr {$macro_power + [lindex [sta::instance_power $macro [sta::cmd_scene]] 3]}]
}

set out [open $::env(POWER_OUT) w]
puts $out "stage          $::env(POWER_STAGE)"
puts $out "parasitics     $parasitics"
puts $out "activity       [file tail $::env(POWER_SAIF)]"
puts $out "annotated_pins $annotated"
puts $out "missing_pins   $unannotated"
puts $out "macros         [llength $macros]"
puts $out "total_w        $total"
puts $out "macro_w        $macro_power"
puts $out "stdcell_w      [expr {$total - $macro_power}]"
close $out
