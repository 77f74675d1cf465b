# ============================================================================
# eco2.mk : release 1.3, a functional ECO on the 1 GHz grade's database
# ============================================================================
# Release 1.3 fixes CONTROL.slice_id once a request has passed the slice
# check (release 1.1 limitation 4). Its sources are the grade's patched
# copy with release 1.3's patches applied after those of eco/ and grade/.
# One layout is signed off twice: against the 1 GHz limits and against the
# 850 MHz limits. The copy is therefore written twice, with each grade's
# clock periods; the sources in both are the same.

ECO2_BUILD    ?= $(BUILD)/eco2
ECO2_DIR      := $(abspath $(ECO2_BUILD))
ECO2_TREE     := $(ECO2_BUILD)/tree
ECO2_TREE_850 := $(ECO2_BUILD)/tree_850
ECO2_PATCHES  := eco2/rtl.patch eco2/model.patch eco2/tb.patch
ECO2_ALL_PATCHES = $(GRADE_PATCHES) $(ECO2_PATCHES)
ECO2_CONFIG     := signoff/pcc_slice_eco2.toml
ECO2_850_CONFIG := signoff/pcc_slice_eco2_850.toml

.PHONY: eco2-tree eco2-bench eco2-bench-850 eco2-tests-on-1.2 eco2-tests-on-1.1

# ----------------------------------------------------------------------------
# Patched copies of the sources
# ----------------------------------------------------------------------------
eco2-tree:
	$(PYTHON) eco/tree.py --out $(ECO2_TREE) --patch $(ECO2_ALL_PATCHES) $(addprefix --period ,$(GRADE_PERIODS))
	$(PYTHON) eco/tree.py --out $(ECO2_TREE_850) --patch $(ECO2_ALL_PATCHES)

$(ECO2_TREE)/design.json $(ECO2_TREE_850)/design.json: eco2-tree

# ----------------------------------------------------------------------------
# Checks in CI
# ----------------------------------------------------------------------------
# Release 1.3's lock, design and testbench on its copy, at 1 GHz
eco2-bench: eco2-tree
	signoff run $(ECO2_CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/eco2_bench

# ----------------------------------------------------------------------------
# Build folders and results
# ----------------------------------------------------------------------------
ECO2_RESULTS  := $(ECO2_DIR)/results
ECO2_REPORTS  := $(ECO2_DIR)/reports
ECO2_LOGS     := $(ECO2_DIR)/logs
ECO2_STAMPS   := $(ECO2_DIR)/stamps
ECO2_FINAL    := $(ECO2_DIR)/final
ECO2_SDC      := $(GRADE_SDC)

ECO2_SYNTH_NETLIST   := $(ECO2_RESULTS)/1_synth.v
ECO2_SIGNOFF_NETLIST := $(ECO2_DIR)/synth/$(DESIGN_NAME).v
ECO2_EDITS    := $(ECO2_RESULTS)/eco_edits.tcl
ECO2_START    := $(GRADE_FINAL)
ECO2_ODB      := $(ECO2_FINAL)/$(DESIGN_NAME).odb
ECO2_DEF      := $(ECO2_FINAL)/$(DESIGN_NAME).def
ECO2_GDS      := $(ECO2_FINAL)/$(DESIGN_NAME).gds
ECO2_PNG      := $(ECO2_FINAL)/$(DESIGN_NAME).png

ECO2_RTL_FILES = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO2_TREE)/design.json 2>/dev/null)

.PHONY: eco2-synth eco2-edits eco2 eco2-gds eco2-picture eco2-check-scan

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------
# As the grade is synthesized: release 1.0's script with the 1 GHz
# functional constraints.
ECO2_SYNTH_INPUTS = $(ECO2_RTL_FILES) $(SDC_SOURCES) tools/synth.tcl tools/tools.mk

$(ECO2_STAMPS)/synth.sha: $(ECO2_TREE)/design.json FORCE
	@mkdir -p $(ECO2_STAMPS)
	@{ printf '%s\n' $(foreach v,$(SYNTH_VARS) ECO2_SDC,'$(v)=$($(v))'); sha256sum $(ECO2_SYNTH_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: eco2 synth.sha changed"; fi

$(ECO2_SYNTH_NETLIST): $(ECO2_STAMPS)/synth.sha
	@mkdir -p $(ECO2_RESULTS) $(ECO2_REPORTS) $(ECO2_LOGS)
	@printf '%s\n' $(ECO2_RTL_FILES) > $(ECO2_DIR)/rtl_files.txt
	SYNTH_RESULTS=$(ECO2_RESULTS) SYNTH_REPORTS=$(ECO2_REPORTS) RTL_FILE_LIST=$(ECO2_DIR)/rtl_files.txt \
	  SDC_FILE=$(abspath $(ECO2_SDC)) $(SYNTH) 2>&1 | tee $(ECO2_LOGS)/1_synth.log

$(ECO2_SIGNOFF_NETLIST): $(ECO2_SYNTH_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

eco2-synth: $(ECO2_SIGNOFF_NETLIST)

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# No list of registers is given: the patch script takes every register
# whose next state differs, and adds the registers that only the new
# netlist has (the slice_fixed flop).
ECO2_LIBERTY   = $(SLOW_LIB_FILES) $(MACRO_LIB_FILES)
ECO2_START_ODB = $(ECO2_START)/$(DESIGN_NAME).odb

# The grade's routed database comes from make grade-final when it is
# missing. In the grade's own sub-make the same path is the flow's final
# database, so the rule stands only outside it: a second recipe there
# would replace the flow's and recurse.
ifneq ($(abspath $(FLOW_BUILD)),$(GRADE_DIR)/flow)
$(ECO2_START)/$(DESIGN_NAME).odb $(ECO2_START)/$(DESIGN_NAME).v:
	$(MAKE) --no-print-directory grade-final
endif
$(ECO2_EDITS): $(ECO2_SYNTH_NETLIST) $(ECO2_START)/$(DESIGN_NAME).v flow/eco_patch.py
	$(PYTHON) flow/eco_patch.py --old $(ECO2_START)/$(DESIGN_NAME).v --new $(ECO2_SYNTH_NETLIST) \
	  --top $(DESIGN_NAME) --liberty $(ECO2_LIBERTY) --keep-ports '$(SCAN_OUT_PORT)*' --prefix eco2_ \
	  --threads $(THREADS) --edits $@ --report $(ECO2_REPORTS)/eco2_patch.txt

eco2-edits: $(ECO2_EDITS)

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------
# Release 1.1's stage script and repair hook, on the grade's database and
# 1 GHz constraints. The stage keeps a database after the edits, the
# first route and the repair (results/eco2_*.odb). The repair sizes no
# start cell: in a first run it widened one inverter on the worst clk_core
# path, which the legalizer then moved 1.2 um off its site.
ECO2_SAVE_STEPS       ?= 1
ECO2_KEEP_START_SIZES ?= 1

ECO2_STAGE_INPUTS = $(ECO2_EDITS) $(ECO2_START_ODB) $(TIMING_INPUTS) flow/functional_eco.tcl flow/clocks.tcl \
                    flow/scan.tcl $(ECO1_REPAIR_TCL)
ECO2_STAGE_VARS   = $(TIMING_VARS) ECO2_SDC RCX_RULES HOLD_CELLS FILL_CELLS REPAIR_DESIGN_ARGS SCAN_FLOP \
                    SCAN_CHAINS SCAN_IN_PORT SCAN_OUT_PORT SCAN_ENABLE_PORT DROUTE_END_ITER DROUTE_TIME_LIMIT \
                    DROUTE_SEED ECO1_REPAIR_TCL ECO2_KEEP_START_SIZES THREADS

$(ECO2_STAMPS)/eco.sha: $(ECO2_EDITS) FORCE
	@mkdir -p $(ECO2_STAMPS)
	@{ printf '%s\n' $(foreach v,$(ECO2_STAGE_VARS),'$(v)=$($(v))'); sha256sum $(ECO2_STAGE_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: eco2 eco.sha changed"; fi

$(ECO2_ODB): $(ECO2_STAMPS)/eco.sha
	@mkdir -p $(ECO2_FINAL) $(ECO2_LOGS)
	ECO_STAGE=eco2 ECO2_START_ODB=$(ECO2_START_ODB) ECO2_EDITS=$(ECO2_EDITS) ECO2_RESULTS=$(ECO2_RESULTS) \
	  ECO2_FINAL=$(ECO2_FINAL) ECO2_REPORTS=$(ECO2_REPORTS) ECO2_REPAIR_TCL=$(ECO1_REPAIR_TCL) \
	  ECO2_SAVE_STEPS=$(ECO2_SAVE_STEPS) ECO2_KEEP_START_SIZES=$(ECO2_KEEP_START_SIZES) \
	  REPORTS_DIR=$(ECO2_REPORTS) SDC_FILE=$(abspath $(ECO2_SDC)) \
	  $(PNR) flow/functional_eco.tcl 2>&1 | tee $(ECO2_LOGS)/eco2.log

$(ECO2_DEF) $(ECO2_FINAL)/$(DESIGN_NAME).v $(ECO2_FINAL)/$(DESIGN_NAME).spef: $(ECO2_ODB)

$(ECO2_GDS): $(ECO2_DEF) flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py --def $(ECO2_DEF) --tech $(KLAYOUT_TECH_FILE) \
	  --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --gds $(GDS_FILES) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --top $(DESIGN_NAME) --out $@ 2>&1 | tee $(ECO2_LOGS)/eco2_gds.log

$(ECO2_PNG): $(ECO2_DEF) flow/picture.tcl
	PICTURE_DEF=$(ECO2_DEF) PICTURE_PNG=$@ PICTURE_LAYERS=routed \
	  $(PICTURE) flow/picture.tcl 2>&1 | tee $(ECO2_LOGS)/eco2_picture.log

eco2: $(ECO2_ODB)
eco2-gds: $(ECO2_GDS)
eco2-picture: $(ECO2_PNG)

# ----------------------------------------------------------------------------
# Scan shift on the ECO layout
# ----------------------------------------------------------------------------
# The chain lengths that the stage wrote after stitching are what the
# shift simulation must find in the routed netlist.
ECO2_SCAN_LENGTHS := $(ECO2_REPORTS)/eco2_scan_chains.txt

eco2-check-scan: $(ECO2_ODB)
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(ECO2_FINAL)/$(DESIGN_NAME).v \
	  --lengths $(ECO2_SCAN_LENGTHS)

# ----------------------------------------------------------------------------
# Views and picture of release 1.3
# ----------------------------------------------------------------------------
# One layout, so one GDS, netlist, SPEF and LEF; Liberty and SDC are
# written at each grade from that grade's constraints.
ECO2_VIEWS     := $(ECO2_DIR)/views
ECO2_VIEWS_850 := $(ECO2_DIR)/views_850

.PHONY: eco2-views

eco2-views: $(ECO2_ODB) $(ECO2_GDS)
	$(MAKE) --no-print-directory view-files VIEWS_DIR=$(ECO2_VIEWS) VIEWS_SOURCE=$(ECO2_FINAL) \
	  VIEWS_LOGS=$(ECO2_LOGS)/views SDC_FILE=$(abspath $(GRADE_SDC))
	$(MAKE) --no-print-directory view-files VIEWS_DIR=$(ECO2_VIEWS_850) VIEWS_SOURCE=$(ECO2_FINAL) \
	  VIEWS_LOGS=$(ECO2_LOGS)/views_850 SDC_FILE=$(abspath constraints/func.sdc)

# ----------------------------------------------------------------------------
# Release 1.3's testbench on earlier RTL
# ----------------------------------------------------------------------------
# Release 1.3's testbench and model on release 1.2's RTL (1 GHz) and on
# release 1.1's (850 MHz). Both targets are expected to fail, in test=apb:
# runs/r29_slice_rule_tests.rst gives the failing lines.
ECO2_ON_1_2 := tree_on_1_2
ECO2_ON_1_1 := tree_on_1_1

.PHONY: eco2-bench-on-1.2 eco2-bench-on-1.1 eco2-model-test

eco2-bench-on-1.2:
	$(PYTHON) eco/tree.py --out $(ECO2_BUILD)/$(ECO2_ON_1_2) --patch $(GRADE_PATCHES) eco2/model.patch eco2/tb.patch \
	  $(addprefix --period ,$(GRADE_PERIODS))
	signoff run $(ECO2_CONFIG) -D tree=$(ECO2_ON_1_2) --only design,bench -j $(THREADS) --out $(BUILD)/signoff/eco2_on_1_2

eco2-bench-on-1.1:
	$(PYTHON) eco/tree.py --out $(ECO2_BUILD)/$(ECO2_ON_1_1) --patch $(ECO1_PATCHES) eco2/model.patch eco2/tb.patch
	signoff run $(ECO2_850_CONFIG) -D tree=$(ECO2_ON_1_1) --only design,bench -j $(THREADS) --out $(BUILD)/signoff/eco2_on_1_1

# ----------------------------------------------------------------------------
# Reference model tests on the patched copy
# ----------------------------------------------------------------------------
# The copy has no tests folder, so the case logs are the project's.
eco2-model-test: eco2-tree
	PCC_CASES=$(abspath tests/cases) $(PYTHON) -m unittest discover -s $(ECO2_TREE)/model -p 'test_*.py'
