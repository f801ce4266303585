# ==========================================================================
# bru.toml : sign-off configuration of the bru block
# ==========================================================================

include = "signoff/bru.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/bru/synth/bru.v"
odb   = "build/bru/final/bru.odb"
gds   = "build/bru/final/bru.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bru_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bru_shift.sdc"]

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en_i = 0, test_mode_i = 0 }
ports  = ["scan_in_i*", "scan_out_o*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out_o low"

# --------------------------------------------------------------------------
# Reset
# --------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_ni"]
modes  = ["func"]
reason = "block reset, released through the two-stage synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_ni"]
modes  = ["shift"]
reason = "test_mode_i bypasses the reset synchronizer during scan"

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------

[power]
workload = "test=workload"
