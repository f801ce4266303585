# ==============================================================================
#  read_back_lef.tcl       block abstract and model in a test floorplan
# ==============================================================================

read_lef $::env(READ_TECH_LEF)
read_lef $::env(READ_CELL_LEF)
read_lef $::env(READ_LEF)
read_liberty $::env(READ_LIBERTY)
read_liberty $::env(READ_MODEL)

# ------------------------------------------------------------------------------
#  Pins of the abstract against the model
# ------------------------------------------------------------------------------

set block_name $::env(READ_BLOCK)
set master [[ord::get_db] findMaster $block_name]
set abstract_pins {}
set supply_layers {}
foreach mterm [$master getMTerms] {
    lappend abstract_pins [$mterm getName]
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { dict set supply_layers [[$box getTechLayer] getName] 1 }
    }
}

# A bus of the model is compared bit by bit
set model_pins {}
foreach pin [get_lib_pins -of_objects [get_lib_cells */$block_name]] {
    if {[$pin is_bus]} continue
    lappend model_pins [get_property $pin name]
}
set unmatched {}
foreach pin $abstract_pins {
    if {$pin ni $model_pins} { lappend unmatched "$pin (abstract only)" }
}
foreach pin $model_pins {
    if {$pin ni $abstract_pins} { lappend unmatched "$pin (model only)" }
}
if {[llength $unmatched]} {
    error "pins of $block_name unmatched between the abstract and the model: [join $unmatched {, }]"
}
puts "report [llength $abstract_pins] pins in both views, supply pins on [dict keys $supply_layers]"

# ------------------------------------------------------------------------------
#  Test floorplan
# ------------------------------------------------------------------------------

# OpenROAD crashes in read_verilog on a pin that only one view has, so the
# harness is read after the comparison
read_verilog $::env(READ_HARNESS)
link_design harness

initialize_floorplan -die_area $::env(READ_DIE) -core_area $::env(READ_CORE) -site $::env(READ_SITE)
make_tracks
place_macro -macro_name block -location $::env(READ_AT_BLOCK) -orientation R0 -exact
place_pins -hor_layers Metal3 -ver_layers Metal2
foreach cell {launch capture probe} {
    place_inst -name $cell -location $::env(READ_AT_[string toupper $cell])
}
detailed_placement
check_placement -verbose

set block_inst [[ord::get_db_block] findInst block]
puts "report block [$block_inst getPlacementStatus] at [lmap value [$block_inst getLocation] { ord::dbu_to_microns $value }]"
set probe_box [[[ord::get_db_block] findInst probe] getBBox]
puts "probe [lmap value [list [$probe_box xMin] [$probe_box yMin] [$probe_box xMax] [$probe_box yMax]] {
    ord::dbu_to_microns $value
}]"

# ------------------------------------------------------------------------------
#  Timing through the model
# ------------------------------------------------------------------------------

create_clock -name clk -period $::env(READ_PERIOD) [get_ports clk]

# Propagated, so that the model's arcs keep the clock tree inside the block
set_propagated_clock [all_clocks]
foreach pin [list block/$::env(READ_INPUT) block/$::env(READ_OUTPUT)] {
    set ends [find_timing_paths -through [get_pins $pin] -path_delay max]
    if {![llength $ends]} {
        error "no timing path through $pin"
    }
    set end [lindex $ends 0]
    puts "report path through $pin to [get_full_name [[$end vertex] pin]], slack [sta::format_time [$end slack] 3] ns"
    report_checks -through [get_pins $pin] -digits 3
}
