# ==============================================================================
#  Makefile                build of the bru block
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.SECONDEXPANSION:
.DELETE_ON_ERROR:

THREADS     := 8
BUILD       := build/bru
ORFS_WORK   := $(CURDIR)/build/orfs
ORFS_OUT    := $(ORFS_WORK)/results/ihp-sg13g2/bru/base
OPENROAD    := openroad -no_init -threads $(THREADS) -exit
OPENROAD_PY := openroad -python -no_init -threads $(THREADS)
TIMED       := /usr/bin/time -f '%e s elapsed, %M kB peak'
export BUILD_DIR := $(BUILD)

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must name the flow directory of OpenROAD-flow-scripts)
endif
ifeq ($(PDK_ROOT),)
$(error PDK_ROOT must name the directory that holds ihp-sg13g2)
endif

# ------------------------------------------------------------------------------
#  Targets
# ------------------------------------------------------------------------------

.PHONY: synth outline floorplan place ci-flow check-floorplan check-constraints test-checks

synth:     $(BUILD)/synth/bru.v
floorplan: $(BUILD)/grid/bru.odb
place:     $(BUILD)/detail_place/bru.odb $(BUILD)/detail_place/layout.png

# Legalization takes seconds, so CI judges the legal placement
ci-flow: $(BUILD)/detail_place/bru.odb check-constraints check-floorplan test-checks

# Later stages: cts, route, finish and signoff follow detail_place.

# ------------------------------------------------------------------------------
#  Stage inputs
# ------------------------------------------------------------------------------

RTL         := $(sort $(wildcard rtl/*.sv))
RTL_ORDERED := rtl/bru_pkg.sv $(filter-out rtl/bru_pkg.sv,$(RTL))
SETTINGS    := flow/settings.tcl flow/load.tcl constraints/bru_func.sdc

synth_inputs        := $(RTL) flow/config.mk flow/synth_canonicalize.tcl constraints/bru_func.sdc \
                       scripts/checker_registers.tcl scripts/synth_report.py scripts/outline.py
floorplan_inputs    := $(BUILD)/synth/bru.v flow/floorplan.tcl $(SETTINGS)
scan_inputs         := $(BUILD)/floorplan/bru.odb flow/scan.tcl $(SETTINGS)
grid_inputs         := $(BUILD)/scan/bru.odb flow/pdn.tcl $(SETTINGS)
global_place_inputs := $(BUILD)/grid/bru.odb flow/place.tcl flow/scan_chains.tcl flow/tie_cells.tcl \
                       $(SETTINGS)
detail_place_inputs := $(BUILD)/global_place/bru.odb flow/detail_place.tcl $(SETTINGS)

# A stage reruns when its stamp changes, and its stamp changes only with the
# content of its inputs
$(BUILD)/%/inputs.sha256: $$($$*_inputs) FORCE
	@scripts/stamp.sh $@ $($*_inputs)

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------------------------
#  Synthesis
# ------------------------------------------------------------------------------

LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
           $(foreach macro,64x64 256x64 256x32, \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(macro)_c2_bm_bist_slow_1p08V_125C.lib)

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
        DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS)

$(BUILD)/synth/bru.v: $(BUILD)/synth/inputs.sha256
	$(TIMED) $(ORFS) clean_synth synth 2>&1 | tee $(BUILD)/synth/log.txt
	cp $(ORFS_OUT)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/ihp-sg13g2/bru/base/synth_stat.txt $(BUILD)/synth/stat.txt
	RTL="$(RTL_ORDERED)" LIBERTY="$(LIBERTY)" OUTPUT=$(BUILD)/synth/checker_registers.txt \
	    yosys -q -c scripts/checker_registers.tcl
	python3 scripts/synth_report.py $@ --checker-registers $(BUILD)/synth/checker_registers.txt \
	    | tee $(BUILD)/synth/cell_counts.txt

outline: $(BUILD)/synth/bru.v
	python3 scripts/outline.py $< --liberty $(LIBERTY)

# ------------------------------------------------------------------------------
#  Floorplan, scan, grid and placement
# ------------------------------------------------------------------------------

$(BUILD)/floorplan/bru.odb:    $(BUILD)/floorplan/inputs.sha256
	$(TIMED) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/floorplan/log.txt

$(BUILD)/scan/bru.odb:         $(BUILD)/scan/inputs.sha256
	$(TIMED) $(OPENROAD) flow/scan.tcl 2>&1 | tee $(BUILD)/scan/log.txt

$(BUILD)/grid/bru.odb:         $(BUILD)/grid/inputs.sha256
	$(TIMED) $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/grid/log.txt

$(BUILD)/global_place/bru.odb: $(BUILD)/global_place/inputs.sha256
	$(TIMED) $(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/global_place/log.txt

$(BUILD)/detail_place/bru.odb: $(BUILD)/detail_place/inputs.sha256
	$(TIMED) $(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(BUILD)/detail_place/log.txt

$(BUILD)/detail_place/layout.png: $(BUILD)/detail_place/bru.odb scripts/layout_image.py
	$(OPENROAD_PY) scripts/layout_image.py dump $< $(BUILD)/detail_place/shapes.json
	$(PYTHON_EXE) scripts/layout_image.py draw $(BUILD)/detail_place/shapes.json $@

# ------------------------------------------------------------------------------
#  Checks
# ------------------------------------------------------------------------------

CHECK_DB ?= $(BUILD)/detail_place/bru.odb

check-constraints: $(CHECK_DB)
	for mode in func shift; do \
	    CHECK_DB=$(CHECK_DB) CHECK_MODE=$$mode $(OPENROAD) scripts/check_constraints.tcl; \
	done

check-floorplan: $(CHECK_DB)
	$(OPENROAD_PY) scripts/check_floorplan.py --db $(CHECK_DB) --settings flow/settings.tcl

# Each check must fail on its bad input, and for the stated reason
test-checks: $(CHECK_DB)
	scripts/expect_failure.sh "statistics RAM orientation" \
	    $(OPENROAD_PY) scripts/check_floorplan.py --db $(CHECK_DB) \
	    --settings tests/cases/check_floorplan/wrong_orientation.tcl
	CHECK_DB=$(CHECK_DB) CHECK_MODE=func CHECK_SDC=tests/cases/check_constraints/unmatched_name.sdc \
	    scripts/expect_failure.sh "unmatched_name.sdc FAILED" $(OPENROAD) scripts/check_constraints.tcl
	scripts/expect_failure.sh "clock gate outside bru_clock_gate" \
	    python3 scripts/synth_report.py tests/cases/synth_report/faulty_netlist.v \
	    --checker-registers tests/cases/synth_report/checker_registers.txt
	scripts/expect_failure.sh "read only by assertions" \
	    python3 scripts/synth_report.py tests/cases/synth_report/faulty_netlist.v \
	    --checker-registers tests/cases/synth_report/checker_registers.txt

# ------------------------------------------------------------------------------
#  Verification
# ------------------------------------------------------------------------------

SIGNOFF := signoff run signoff/bru.toml -j $(THREADS)

.PHONY: ci cases-current unit-tests bench early own-checks

cases-current:
	python3 tests/gen_cases.py --check

unit-tests:
	python3 -m pytest -q tests

bench: cases-current
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff_bench

early: $(BUILD)/detail_place/bru.odb
	$(SIGNOFF) --early $(BUILD)/detail_place/bru.odb --out build/signoff_early

own-checks: $(BUILD)/synth/bru.v
	python3 scripts/ungated_flops.py $(BUILD)/synth/bru.v --limit 100
	python3 scripts/reset_xsim.py

# The test command of the project: what every landing must pass
ci: unit-tests bench ci-flow early own-checks
