# ==============================================================================
#  synth_canonicalize.tcl  strip verification-only logic before synthesis
# ==============================================================================

# Remove assertion cells before any optimization, so that registers read only
# by assertions lose their loads and are swept with the rest of the dead logic.
chformal -remove
delete {t:$print}
opt_clean -purge
