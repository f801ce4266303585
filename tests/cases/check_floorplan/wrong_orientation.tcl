# ==============================================================================
#  wrong_orientation.tcl   flow settings with the statistics RAM upright
# ==============================================================================

source flow/settings.tcl
dict set macro_roles statistics {RM_IHPSG13_1P_256x64_c2_bm_bist * left bottom R0}
