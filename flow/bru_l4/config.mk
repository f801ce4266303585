# ==============================================================================
#  config.mk               synthesis settings of the four-lane derivative bru_l4
# ==============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

export DESIGN_NAME   = bru_l4
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/bru_pkg.sv \
                       $(filter-out %/bru_pkg.sv %/bru.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))) \
                       $(PROJECT_ROOT)/rtl/derived/bru_l4.sv
