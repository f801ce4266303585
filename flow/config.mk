# ==============================================================================
#  config.mk               synthesis settings for the stock flow
# ==============================================================================

FLOW_DIR     := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

# ------------------------------------------------------------------------------
#  Design
# ------------------------------------------------------------------------------

export DESIGN_NAME   = bru
export PLATFORM      = ihp-sg13g2
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/bru_pkg.sv \
                       $(filter-out %/bru_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE      = $(PROJECT_ROOT)/constraints/bru_func.sdc

# ------------------------------------------------------------------------------
#  Macros and libraries
# ------------------------------------------------------------------------------

SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_64x64_c2_bm_bist \
              RM_IHPSG13_1P_256x64_c2_bm_bist \
              RM_IHPSG13_1P_256x32_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

# Map at the slow corner, where setup is signed off, so that ABC sees the real
# delays against the 7.142 ns period.
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------------------
#  Synthesis
# ------------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_CANONICALIZE_TCL  = $(FLOW_DIR)/synth_canonicalize.tcl

# The area script maps for delay on this kit and met the period where the
# speed script missed it.
export ABC_AREA = 1

# Only synthesis runs in the stock flow. The buffers that ABC inserts are
# removed by the floorplan stage (flow/floorplan.tcl) and rebuilt by repair
# after placement, so cell counts are taken without them.
