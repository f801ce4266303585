# ==============================================================================
#  views.tcl               abstract and netlist for hand-off
# ==============================================================================

source [file join [file dirname [info script]] load_tree.tcl]

# Views show the functional mode as it is signed off, with scan_en_i held
set ::flow_scan_enable_free 0
set ::clock_tree_built 1
load_stage $layout_dir/$design.odb

set views_dir $build_dir/views
file mkdir $views_dir

# ------------------------------------------------------------------------------
#  Abstract
# ------------------------------------------------------------------------------

# The raw abstract blocks the whole bounding box on every layer and carries no
# antenna figures; scripts/abstract_lef.py rewrites it into the hand-off abstract with the
# L on the OVERLAP layer, obstructions over the L alone and the pins' antenna
# figures
write_abstract_lef -bloat_occupied_layers $views_dir/${design}_raw.lef

# ------------------------------------------------------------------------------
#  Netlist
# ------------------------------------------------------------------------------

# Scan-inserted netlist with the chains as stitched. Fill cells carry no
# logic and are left out.
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $views_dir/$design.v
