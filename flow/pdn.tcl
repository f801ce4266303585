# ==============================================================================
#  pdn.tcl                 power grid on Metal1, Metal5 and TopMetal1
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]
load_stage $build_dir/scan/$design.odb

# ------------------------------------------------------------------------------
#  Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
#  Core grid
# ------------------------------------------------------------------------------

# The TopMetal1 straps are the block's supply pins. TopMetal2 is left to the
# chip, so there is no ring. The rails reach TopMetal1 through via stacks.
# Metal5 runs parallel to the rails, and straps of it over the cells blocked
# those stacks (PDN-0179) while carrying nothing that TopMetal1 does not, so
# Metal5 straps are drawn over the SRAMs only.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch \
    -offset $strap_tm1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------------------
#  SRAM grid
# ------------------------------------------------------------------------------

# The SRAM supply pins run upright on Metal4. Metal5 straps cross them and
# reach the TopMetal1 straps above.
set sram_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && $master ni $sram_cells} { lappend sram_cells $master }
}
define_pdn_grid -name sram -macro -cells $sram_cells -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_m5_width -pitch $macro_m5_pitch \
    -offset $macro_m5_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ------------------------------------------------------------------------------
#  Result
# ------------------------------------------------------------------------------

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
write_db $build_dir/grid/$design.odb
