# ==============================================================================
#  settings.tcl            flow settings of the derivative bru_l3
# ==============================================================================

# Read after flow/settings.tcl, whose values hold where not set here

# ------------------------------------------------------------------------------
#  Run
# ------------------------------------------------------------------------------

# Five threads, so that bru at four, bru_l3 and bru_l4 at six fit the 15
# cores together
set threads             5

# ------------------------------------------------------------------------------
#  Floorplan: outline
# ------------------------------------------------------------------------------

# Frozen with the first synthesis at LANES = 3. H comes from scripts/outline.py
# at 53 % of the synthesized area, W = 1.5 H, and the notch is 0.4 W by 0.45 H.
set die_width           1882.50
set die_height          1255.00
set notch_width         753.00
set notch_height        564.75

