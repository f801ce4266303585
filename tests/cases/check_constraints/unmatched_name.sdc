# ==============================================================================
#  unmatched_name.sdc      functional constraints with a name that matches nothing
# ==============================================================================

source constraints/bru_func.sdc

# The pin does not exist, so reading must fail the check
set_false_path -to [get_pins u_missing/D]
