# ==========================================================================
# bru.toml : sign-off configuration of the bru block
# ==========================================================================

include = "signoff/bru.limits.toml"
design  = "design.json"
# About 45,000 cells and four macros on 1.8 mm2: the decks, the extraction
# and the equivalence proofs need longer than a small block's time-outs
patience = 4

[files]
synth = "build/bru/synth/bru.v"
odb   = "build/bru/spares/bru.odb"
gds   = "build/bru/spares/bru.gds"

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
# Structure
# --------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axis_tdata_i[30]"]
reason = "sample beats ignore tdata[31:30], headers use bits 31, 23:16 and 11:0 only, and no register or coefficient is wider than 20 bits (Interface Specification, sections 3.1 and 5)"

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
# The window covers the workload's four merged PRIs and leaves out reset
# and configuration
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"
