# ==============================================================================
#  Makefile                build of the bru block and its derivative
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.SECONDEXPANSION:
.DELETE_ON_ERROR:

# ------------------------------------------------------------------------------
#  Levels
# ------------------------------------------------------------------------------

# LEVEL picks the design: bru, the three-lane derivative bru_l3 or the
# four-lane derivative bru_l4. Each level has its own build folder, settings
# and thread count, and the thread counts are pinned because the placer and
# router repeat exactly only at a fixed count. OpenROAD takes its count from
# the level's settings (set_thread_count in flow/load.tcl), which must match
# THREADS here.
LEVEL  ?= bru
LEVELS := bru bru_l3 bru_l4

ifeq ($(LEVEL),bru)
THREADS        := 4
DESIGN_JSON    := design.json
CASES          := tests/cases
FLOW_CONFIG    := flow/config.mk
TOP_RTL        := rtl/bru.sv
LEVEL_SETTINGS :=
else ifeq ($(LEVEL),bru_l3)
THREADS        := 5
DESIGN_JSON    := design_bru_l3.json
CASES          := tests/cases/bru_l3
FLOW_CONFIG    := flow/bru_l3/config.mk
TOP_RTL        := rtl/derived/bru_l3.sv
LEVEL_SETTINGS := flow/bru_l3/settings.tcl
else ifeq ($(LEVEL),bru_l4)
THREADS        := 6
DESIGN_JSON    := design_bru_l4.json
CASES          := tests/cases/bru_l4
FLOW_CONFIG    := flow/bru_l4/config.mk
TOP_RTL        := rtl/derived/bru_l4.sv
LEVEL_SETTINGS := flow/bru_l4/settings.tcl
else
$(error LEVEL must be one of $(LEVELS))
endif

BUILD       := build/$(LEVEL)
ORFS_WORK   := $(CURDIR)/$(if $(filter bru,$(LEVEL)),build/orfs,$(BUILD)/orfs)
ORFS_OUT    := $(ORFS_WORK)/results/ihp-sg13g2/$(LEVEL)/base
OPENROAD    := openroad -no_init -threads $(THREADS) -exit
OPENROAD_PY := openroad -python -no_init -threads $(THREADS)
TIMED       := /usr/bin/time -f '%e s elapsed, %M kB peak'
# Every level is built by the whole flow and ends with its spare cells
LAYOUT_STAGE := spares
LAYOUT      := $(BUILD)/$(LAYOUT_STAGE)
export BUILD_DIR := $(BUILD)
export LEVEL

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
.PHONY: cts route repair finish views signoff level-signoff congestion spares

synth:     $(BUILD)/synth/$(LEVEL).v
floorplan: $(BUILD)/grid/$(LEVEL).odb
place:     $(BUILD)/detail_place/$(LEVEL).odb $(BUILD)/detail_place/layout.png
cts:       $(BUILD)/cts/$(LEVEL).odb
route:     $(BUILD)/final/$(LEVEL).odb
repair:    $(BUILD)/repair/$(LEVEL).odb
spares:    $(BUILD)/spares/$(LEVEL).odb
finish:    $(LAYOUT)/$(LEVEL).gds $(LAYOUT)/layout.png $(LAYOUT)/$(LAYOUT_STAGE).png

# Legalization takes seconds, so CI judges the legal placement
ci-flow: $(BUILD)/detail_place/$(LEVEL).odb check-constraints check-floorplan test-checks

# ------------------------------------------------------------------------------
#  Stage inputs
# ------------------------------------------------------------------------------

# The derivative's top is rtl/bru.sv under another name, in its own folder
RTL         := $(sort $(filter-out rtl/bru.sv,$(wildcard rtl/*.sv)) $(TOP_RTL))
RTL_ORDERED := rtl/bru_pkg.sv $(filter-out rtl/bru_pkg.sv,$(RTL))
SETTINGS    := flow/settings.tcl $(LEVEL_SETTINGS) flow/load.tcl constraints/bru_func.sdc
NETLIST     := $(BUILD)/synth/$(LEVEL).v
DB           = $(BUILD)/$(1)/$(LEVEL).odb

synth_inputs        := $(RTL) flow/config.mk $(filter-out flow/config.mk,$(FLOW_CONFIG)) \
                       flow/synth_canonicalize.tcl constraints/bru_func.sdc \
                       scripts/checker_registers.tcl scripts/synth_report.py scripts/outline.py
floorplan_inputs    := $(NETLIST) flow/floorplan.tcl $(SETTINGS)
scan_inputs         := $(call DB,floorplan) flow/scan.tcl $(SETTINGS)
grid_inputs         := $(call DB,scan) flow/pdn.tcl $(SETTINGS)
global_place_inputs := $(call DB,grid) flow/place.tcl flow/scan_chains.tcl flow/tie_cells.tcl \
                       $(SETTINGS)
detail_place_inputs := $(call DB,global_place) flow/detail_place.tcl $(SETTINGS)
TREE_SETTINGS       := $(SETTINGS) flow/load_tree.tcl
cts_inputs          := $(call DB,detail_place) flow/cts.tcl $(TREE_SETTINGS)
global_route_inputs := $(call DB,cts) flow/global_route.tcl $(TREE_SETTINGS)
final_inputs        := $(call DB,global_route) flow/detail_route.tcl $(TREE_SETTINGS)
repair_inputs       := $(call DB,final) flow/repair.tcl flow/corner_parasitics.tcl $(TREE_SETTINGS)
spares_inputs       := $(call DB,repair) flow/spares.tcl flow/spare_cells.tcl $(TREE_SETTINGS)
gds_inputs          := $(LAYOUT)/$(LEVEL).def
congestion_inputs   := $(call DB,global_route) scripts/congestion_map.tcl $(SETTINGS)
views_inputs        := $(LAYOUT)/$(LEVEL).odb flow/views.tcl flow/timing_views.tcl flow/spef_view.tcl \
                       constraints/bru_shift.sdc scripts/abstract_lef.py \
                       $(TREE_SETTINGS)
power_inputs        := $(LAYOUT)/$(LEVEL).odb constraints/bru_func.sdc $(DESIGN_JSON) $(wildcard tb/*.sv) \
                       scripts/power_runs.py scripts/power_netlist.tcl scripts/power_report.tcl \
                       scripts/power_trace.sv scripts/gate_sim.py scripts/sg13g2_clock_gates.v \
                       $(wildcard $(addprefix $(CASES)/,workload/* short_only/* idle/*))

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
        DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS)

$(NETLIST): $(BUILD)/synth/inputs.sha256
	$(TIMED) $(ORFS) clean_synth synth 2>&1 | tee $(BUILD)/synth/log.txt
	cp $(ORFS_OUT)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/ihp-sg13g2/$(LEVEL)/base/synth_stat.txt $(BUILD)/synth/stat.txt
	RTL="$(RTL_ORDERED)" LIBERTY="$(LIBERTY)" TOP=$(LEVEL) OUTPUT=$(BUILD)/synth/checker_registers.txt \
	    yosys -q -c scripts/checker_registers.tcl
	python3 scripts/synth_report.py $@ --top $(LEVEL) --checker-registers $(BUILD)/synth/checker_registers.txt \
	    | tee $(BUILD)/synth/cell_counts.txt

outline: $(NETLIST)
	python3 scripts/outline.py $< --top $(LEVEL) --liberty $(LIBERTY)

# ------------------------------------------------------------------------------
#  Floorplan, scan, grid and placement
# ------------------------------------------------------------------------------

$(BUILD)/floorplan/$(LEVEL).odb:    $(BUILD)/floorplan/inputs.sha256
	$(TIMED) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/floorplan/log.txt

$(BUILD)/scan/$(LEVEL).odb:         $(BUILD)/scan/inputs.sha256
	$(TIMED) $(OPENROAD) flow/scan.tcl 2>&1 | tee $(BUILD)/scan/log.txt

$(BUILD)/grid/$(LEVEL).odb:         $(BUILD)/grid/inputs.sha256
	$(TIMED) $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/grid/log.txt

$(BUILD)/global_place/$(LEVEL).odb: $(BUILD)/global_place/inputs.sha256
	$(TIMED) $(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/global_place/log.txt

$(BUILD)/detail_place/$(LEVEL).odb: $(BUILD)/detail_place/inputs.sha256
	$(TIMED) $(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(BUILD)/detail_place/log.txt

# Placement picture, with each lane framed at three and four lanes
LANE_MARKS_bru_l3 := $(foreach lane,0 1 2,'lane$(lane)=u_long_comp/g_lane??$(lane)??.u_lane/*')
LANE_MARKS_bru_l4 := $(foreach lane,0 1 2 3,'lane$(lane)=u_long_comp/g_lane??$(lane)??.u_lane/*')

$(BUILD)/detail_place/layout.png: $(call DB,detail_place) scripts/layout_image.py
	$(OPENROAD_PY) scripts/layout_image.py dump $< $(BUILD)/detail_place/shapes.json $(LANE_MARKS_$(LEVEL))
	$(PYTHON_EXE) scripts/layout_image.py draw $(BUILD)/detail_place/shapes.json $@

# ------------------------------------------------------------------------------
#  Clock tree and routing
# ------------------------------------------------------------------------------

$(BUILD)/cts/$(LEVEL).odb:          $(BUILD)/cts/inputs.sha256
	$(TIMED) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/cts/log.txt

# The stage fails on any overflow, and on setup slack below ROUTE_SETUP_LIMIT
# (-0.10 ns unless given on the command line)
$(BUILD)/global_route/$(LEVEL).odb: $(BUILD)/global_route/inputs.sha256
	$(TIMED) $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(BUILD)/global_route/log.txt

$(call DB,final) $(BUILD)/final/$(LEVEL).def &: $(BUILD)/final/inputs.sha256
	$(TIMED) $(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(BUILD)/final/log.txt

# ------------------------------------------------------------------------------
#  Timing ECO on the routed layout
# ------------------------------------------------------------------------------

# The routed layout is extracted at sign-off's RC corners, its setup misses
# are repaired by resizing, and the resized layout is extracted again; hold
# below zero at either corner fails the stage
$(call DB,repair) $(BUILD)/repair/$(LEVEL).def &: $(BUILD)/repair/inputs.sha256
	PARASITICS_DB=$(call DB,final) PARASITICS_DIR=$(BUILD)/repair/before \
	    $(TIMED) $(OPENROAD) flow/corner_parasitics.tcl 2>&1 | tee $(BUILD)/repair/before_log.txt
	$(TIMED) $(OPENROAD) flow/repair.tcl 2>&1 | tee $(BUILD)/repair/log.txt
	PARASITICS_DB=$(call DB,repair) PARASITICS_DIR=$(BUILD)/repair/after PARASITICS_HOLD_FLOOR=0 \
	    $(TIMED) $(OPENROAD) flow/corner_parasitics.tcl 2>&1 | tee $(BUILD)/repair/after_log.txt

# ------------------------------------------------------------------------------
#  Spare cells on a routed layout
# ------------------------------------------------------------------------------

# The derivative is built by the whole flow, and its last stage places the
# spare clusters of the lattice and routes their tie nets
# The chain list is copied from the placement stage with its date, so it is
# no target here: make would take it for out of date and run the stage again.
$(BUILD)/spares/$(LEVEL).odb $(BUILD)/spares/$(LEVEL).def &: $(BUILD)/spares/inputs.sha256
	$(TIMED) $(OPENROAD) flow/spares.tcl 2>&1 | tee $(BUILD)/spares/log.txt

# The router's congestion map of a second global route of the stage's
# database, for the run records. The heat map is filled only in a GUI
# session, so it runs under an offscreen display.
congestion: $(BUILD)/congestion/map.png

$(BUILD)/congestion/map.png: $(BUILD)/congestion/inputs.sha256
	QT_QPA_PLATFORM=offscreen CONGESTION_DB=$(call DB,global_route) CONGESTION_OUT=$(BUILD)/congestion/map \
	    THREADS=$(THREADS) openroad -gui -no_init scripts/congestion_map.tcl 2>&1 | tee $(BUILD)/congestion/log.txt

# The worst setup paths of named groups on the final layout, extracted at
# sign-off's RC corners, for the run records (bru_l4: the groups of its
# design review, lane 3's coefficient RAM and the four-input lane sum)
PATH_GROUPS_bru_l4 := lane3_capture {u_long_comp/g_macro[1].u_coef_ram/rdata_o*/D} \
                      lane3_macro_inputs {u_long_comp/g_macro[1].u_coef_ram/u_macro/A_*} \
                      lane3_mac {u_long_comp/g_lane[3].u_lane/*/D} \
                      lane_sum {u_long_comp/total_*/D}

.PHONY: worst-paths
worst-paths: $(LAYOUT)/$(LEVEL).odb
	mkdir -p $(BUILD)/paths
	PARASITICS_DB=$(LAYOUT)/$(LEVEL).odb PARASITICS_DIR=$(BUILD)/paths \
	    $(TIMED) $(OPENROAD) flow/corner_parasitics.tcl > $(BUILD)/paths/extract_log.txt 2>&1
	TRIAL_DB=$(LAYOUT)/$(LEVEL).odb TRIAL_SPEF_DIR=$(BUILD)/paths TRIAL_GROUPS="$(PATH_GROUPS_$(LEVEL))" \
	    $(TIMED) $(OPENROAD) scripts/trial_paths.tcl 2>&1 | tee $(BUILD)/paths/paths.txt

# ------------------------------------------------------------------------------
#  Layout
# ------------------------------------------------------------------------------

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS        := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
STREAM_LEFS  := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
STREAM_GDS   := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

# The SRAM layouts hold empty placeholder cells at their bit-cell edges, which
# the merge would otherwise report as missing
SRAM_EMPTY_CELLS := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# The technology file names its LEFs relative to the DEF's folder. Read from
# elsewhere, the GDS loses its vias with a warning only.
$(LAYOUT)/$(LEVEL).gds: $(BUILD)/gds/inputs.sha256
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	    --output $(BUILD)/gds/klayout.lyt --lef-files $(STREAM_LEFS) --reference-dir $(LAYOUT) \
	    --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' $(TIMED) klayout -zz -rd design_name=$(LEVEL) \
	    -rd in_def=$(LAYOUT)/$(LEVEL).def -rd in_files="$(STREAM_GDS)" -rd seal_file= -rd layer_map= \
	    -rd out_file=$@ -rd tech_file=$(BUILD)/gds/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py \
	    2>&1 | tee $(BUILD)/gds/log.txt

$(LAYOUT)/layout.png: $(LAYOUT)/$(LEVEL).gds scripts/layout_image.py
	$(PYTHON_EXE) scripts/layout_image.py layout $< $(PLATFORM_DIR)/sg13g2.lyp $@

# Placement picture with the spare cells framed
$(BUILD)/spares/spares.png: $(BUILD)/spares/$(LEVEL).odb scripts/layout_image.py
	$(OPENROAD_PY) scripts/layout_image.py dump $< $(BUILD)/spares/shapes.json 'spares=spare_*'
	$(PYTHON_EXE) scripts/layout_image.py draw $(BUILD)/spares/shapes.json $@

# ------------------------------------------------------------------------------
#  Hand-off views
# ------------------------------------------------------------------------------

VIEWS      := $(BUILD)/views
VIEW_FILES := $(addprefix $(VIEWS)/$(LEVEL),.lef .v _max.spef _min.spef _slow.lib _fast.lib _func.sdc _shift.sdc)

views: $(VIEW_FILES) $(LAYOUT)/$(LEVEL).gds

$(VIEWS)/$(LEVEL).lef $(VIEWS)/$(LEVEL).v &: $(VIEWS)/inputs.sha256
	$(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS)/log.txt
	$(OPENROAD_PY) scripts/abstract_lef.py $(LAYOUT)/$(LEVEL).odb $(VIEWS)/$(LEVEL)_raw.lef $(VIEWS)/$(LEVEL).lef \
	    2>&1 | tee -a $(VIEWS)/log.txt

# One session for each corner and for each mode
$(VIEWS)/$(LEVEL)_slow.lib: $(VIEWS)/$(LEVEL)_max.spef
$(VIEWS)/$(LEVEL)_fast.lib: $(VIEWS)/$(LEVEL)_min.spef
$(VIEWS)/$(LEVEL)_%.lib: $(VIEWS)/inputs.sha256
	VIEW=lib VIEW_CORNER=$* VIEW_MODE=func $(OPENROAD) flow/timing_views.tcl 2>&1 | tee $(VIEWS)/log_$*.txt

$(VIEWS)/$(LEVEL)_func.sdc $(VIEWS)/$(LEVEL)_shift.sdc: $(VIEWS)/$(LEVEL)_max.spef
$(VIEWS)/$(LEVEL)_%.sdc: $(VIEWS)/inputs.sha256
	VIEW=sdc VIEW_CORNER=slow VIEW_MODE=$* $(OPENROAD) flow/timing_views.tcl 2>&1 | tee $(VIEWS)/log_$*.txt

$(VIEWS)/$(LEVEL)_%.spef: $(VIEWS)/inputs.sha256
	VIEW_RC=$* $(OPENROAD) flow/spef_view.tcl 2>&1 | tee $(VIEWS)/log_$*.txt

# ------------------------------------------------------------------------------
#  Views read back
# ------------------------------------------------------------------------------

.PHONY: views-check

READ_BACK   := python3 scripts/read_back.py --work $(VIEWS)/read_back
CELL_LIB    := $(PLATFORM_DIR)/lib/sg13g2_stdcell
SRAM_LIBS    = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_$(1).lib)

# The abstract and each model in a test floorplan, the netlist in Yosys, and
# the netlist with each mode's SDC and each corner's SPEF in OpenSTA. The slow
# cells go with max RC and the fast cells with min RC.
views-check: $(VIEW_FILES)
	$(READ_BACK) lef --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    --lef $(VIEWS)/$(LEVEL).lef --liberty $(CELL_LIB)_slow_1p08V_125C.lib --model $(VIEWS)/$(LEVEL)_slow.lib
	$(READ_BACK) lef --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    --lef $(VIEWS)/$(LEVEL).lef --liberty $(CELL_LIB)_fast_1p32V_m40C.lib --model $(VIEWS)/$(LEVEL)_fast.lib
	$(READ_BACK) netlist --netlist $(VIEWS)/$(LEVEL).v --top $(LEVEL) \
	    --liberty $(CELL_LIB)_slow_1p08V_125C.lib $(call SRAM_LIBS,slow_1p08V_125C)
	for mode in func shift; do \
	    $(READ_BACK) sta --netlist $(VIEWS)/$(LEVEL).v --top $(LEVEL) --sdc $(VIEWS)/$(LEVEL)_$$mode.sdc --spef $(VIEWS)/$(LEVEL)_max.spef \
	        --liberty $(CELL_LIB)_slow_1p08V_125C.lib $(call SRAM_LIBS,slow_1p08V_125C); \
	    $(READ_BACK) sta --netlist $(VIEWS)/$(LEVEL).v --top $(LEVEL) --sdc $(VIEWS)/$(LEVEL)_$$mode.sdc --spef $(VIEWS)/$(LEVEL)_min.spef \
	        --liberty $(CELL_LIB)_fast_1p32V_m40C.lib $(call SRAM_LIBS,fast_1p32V_m55C); \
	done

# Pin table of the interface specification, from the hand-off abstract
.PHONY: pin-table
PIN_TABLE := doc/pin_table$(if $(filter-out bru,$(LEVEL)),_$(LEVEL)).rst

pin-table: $(VIEWS)/$(LEVEL).lef
	python3 scripts/pin_table.py $< $(PIN_TABLE)

# ------------------------------------------------------------------------------
#  Checks
# ------------------------------------------------------------------------------

CHECK_DB ?= $(call DB,detail_place)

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

SIGNOFF := signoff run signoff/$(LEVEL).toml -j $(THREADS)

.PHONY: ci cases-current unit-tests bench checkers early own-checks

cases-current:
	python3 tests/gen_cases.py --check

# The ECO scripts of releases 1.1 and 1.3 are kept with their tests, which
# run with them at commit c8f7658, outside this build
unit-tests:
	python3 -m pytest -q tests --ignore=tests/test_eco_patch.py --ignore=tests/test_eco_splice.py

bench: cases-current
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff_bench/$(LEVEL)

# The bench with the bound checkers of tb/checkers, one build for every run.
# The sign-off never reads it, because its benches may not reach inside.
checkers: cases-current
	$(TIMED) python3 scripts/checker_bench.py --design $(DESIGN_JSON) --work $(BUILD)/checkers --jobs 4

early: $(call DB,detail_place)
	$(SIGNOFF) --early $(call DB,detail_place) --out build/signoff_early/$(LEVEL)

# The bench's coefficient-port runs on a netlist: GATE_NETLIST, by default the
# level's synthesized one, or the netlist that OpenROAD writes from GATE_ODB
.PHONY: gate-cases
GATE_NETLIST ?= $(NETLIST)

GATE_WORK    ?= $(BUILD)/gate_cases

gate-cases:
	$(TIMED) python3 scripts/gate_cases.py --design $(DESIGN_JSON) \
	    $(if $(GATE_ODB),--odb $(GATE_ODB),--netlist $(GATE_NETLIST)) --work $(GATE_WORK) --jobs 4

RESET_XSIM := python3 scripts/reset_xsim.py --design $(DESIGN_JSON) --work $(BUILD)/checks/reset_xsim

own-checks: $(NETLIST)
	python3 scripts/ungated_flops.py $(NETLIST) --top $(LEVEL) --limit 100
	$(RESET_XSIM)

# The test command of the project: what every landing must pass, at each level
.PHONY: level-ci
# The three levels side by side, each with its own log, printed when all
# have ended. The target fails if any level failed.
CI_LEVELS := bru bru_l3 bru_l4

ci: unit-tests
	mkdir -p build
	status=0; \
	for level in $(CI_LEVELS); do \
	    $(MAKE) --no-print-directory LEVEL=$$level level-ci > build/ci_$$level.log 2>&1 & \
	    jobs="$$jobs $$level:$$!"; \
	done; \
	for job in $$jobs; do \
	    level=$${job%%:*}; \
	    if wait $${job#*:}; then result=passed; else result=FAILED; status=1; fi; \
	    echo "== $$level: $$result (build/ci_$$level.log)"; \
	    cat build/ci_$$level.log; \
	done; \
	exit $$status

level-ci: bench checkers ci-flow early own-checks

# ------------------------------------------------------------------------------
#  Sign-off
# ------------------------------------------------------------------------------

SIGNOFF_OUT := build/signoff/$(LEVEL)
POWER_OUT   := $(BUILD)/power
POWER_RUNS  := $(addprefix $(POWER_OUT)/,workload.power short_only.power idle.power)

.PHONY: final-checks check-ungated power check-power check-reset check-reset-paths check-scan check-em check-clock check-gate

# The three levels side by side, each with its own log, at their pinned
# thread counts of 4, 5 and 6 on the machine's 15 cores. The target fails if
# any level failed.
SIGNOFF_LEVELS := bru bru_l3 bru_l4

signoff:
	mkdir -p build
	status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	    $(MAKE) --no-print-directory LEVEL=$$level level-signoff > build/signoff_$$level.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for level in $(SIGNOFF_LEVELS); do \
	    echo "== $$level (build/signoff_$$level.log)"; \
	    grep -E '^SIGNOFF |^clock_skew:|^(power|em|scan|reset|ungated)[a-z_]*:|Error|\*\*\*' build/signoff_$$level.log || true; \
	done; \
	exit $$status

# The synthesized netlist, the whole build of one level to GDS and the
# hand-off views, the sign-off run, the views read back and the project's own
# final checks. Every part runs, and the target fails if any part failed.
level-signoff: $(NETLIST) $(LAYOUT)/$(LEVEL).gds $(LAYOUT)/layout.png $(LAYOUT)/$(LAYOUT_STAGE).png views
	status=0; \
	$(TIMED) $(SIGNOFF) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k views-check final-checks || status=1; \
	exit $$status

final-checks: check-ungated check-power check-reset check-reset-paths check-scan check-em check-clock check-gate

# The bench's coefficient-port runs on the final layout's netlist
check-gate: $(LAYOUT)/$(LEVEL).odb
	$(MAKE) --no-print-directory gate-cases GATE_ODB=$(LAYOUT)/$(LEVEL).odb GATE_WORK=$(BUILD)/gate_cases/final

check-ungated: $(NETLIST)
	python3 scripts/ungated_flops.py $< --top $(LEVEL) --limit 100

# Full-load, short-only and idle power of the routed netlist, with activity
# from its own gate-level bench and parasitics extracted from the database
power: $(POWER_RUNS)
	python3 scripts/power_groups.py $(POWER_RUNS)

$(POWER_RUNS) &: $(POWER_OUT)/inputs.sha256
	python3 scripts/power_runs.py --odb $(LAYOUT)/$(LEVEL).odb --design $(DESIGN_JSON) --clock-tree --extract \
	    --work $(POWER_OUT) --jobs $(THREADS)

check-power: power
	python3 scripts/power_ratio.py --full $(POWER_OUT)/workload.power --short $(POWER_OUT)/short_only.power \
	    --idle $(POWER_OUT)/idle.power

check-reset:
	$(RESET_XSIM)

# Hold of the edge-asserted reset at the SRAM pins through the flip-flops'
# clear arcs, on the final layout extracted at sign-off's RC corners, and
# once with a floor of 5 ns, which must fail
RESET_PATHS := $(BUILD)/reset_paths

check-reset-paths: $(LAYOUT)/$(LEVEL).odb
	mkdir -p $(RESET_PATHS)
	PARASITICS_DB=$< PARASITICS_DIR=$(RESET_PATHS) $(OPENROAD) flow/corner_parasitics.tcl \
	    > $(RESET_PATHS)/extract_log.txt 2>&1
	RESET_DB=$< RESET_SPEF_DIR=$(RESET_PATHS) $(OPENROAD) scripts/reset_paths.tcl 2>&1 \
	    | tee $(RESET_PATHS)/log.txt | grep '^reset_paths:'
	RESET_DB=$< RESET_SPEF_DIR=$(RESET_PATHS) RESET_SLACK_FLOOR=5.0 \
	    scripts/expect_failure.sh "below the floor" $(OPENROAD) scripts/reset_paths.tcl

check-scan: $(LAYOUT)/$(LEVEL).odb
	python3 scripts/scan_shift.py $< --chains $(LAYOUT)/scan_chains.txt --top $(LEVEL) --work $(BUILD)/checks/scan_shift

# Reads the supply currents of the last sign-off run
check-em: $(LAYOUT)/$(LEVEL).odb
	python3 scripts/em_check.py --odb $< $(wildcard $(SIGNOFF_OUT)/ir/*.current.csv)

# Flip-flop clock skew at the slow, typical and fast corners, each in a
# session of its own, with the SRAM taps listed apart
# Budgets of the block specification, section 10, in ns
CLOCK_OUT        := $(BUILD)/clock
SKEW_BUDGET_slow    := 0.37
SKEW_BUDGET_typical := 0.23
SKEW_BUDGET_fast    := 0.16

check-clock: $(LAYOUT)/$(LEVEL).odb
	mkdir -p $(CLOCK_OUT)
	rm -f $(CLOCK_OUT)/summary.txt
	status=0; \
	for budget in slow:$(SKEW_BUDGET_slow) typical:$(SKEW_BUDGET_typical) fast:$(SKEW_BUDGET_fast); do \
	    corner=$${budget%%:*}; \
	    CLOCK_CORNER=$$corner CLOCK_DB=$< CLOCK_SKEW_LIMIT=$${budget#*:} \
	        CLOCK_REPORT=$(CLOCK_OUT)/skew_$$corner.txt $(OPENROAD) scripts/clock_skew.tcl \
	        > $(CLOCK_OUT)/log_$$corner.txt 2>&1 || status=1; \
	    grep '^clock_skew:' $(CLOCK_OUT)/log_$$corner.txt | tee -a $(CLOCK_OUT)/summary.txt \
	        || { tail -5 $(CLOCK_OUT)/log_$$corner.txt; status=1; }; \
	done; \
	exit $$status
