# ============================================================================
# repair.mk : release 1.6, release 1.5's function repaired and laid out anew
# ============================================================================
# Release 1.6 repairs faults of release 1.5 in the RTL and the shift-mode
# constraints. Its sources are release 1.5's patched copy with the patches
# of repair/ applied after those of eco/, grade/, eco2/ and eco3/. It is
# laid out anew from synthesis with release 1.4's flow and settings, spare
# islands included, and one layout is signed off at both grades.

REPAIR_BUILD    ?= $(BUILD)/repair
REPAIR_DIR      := $(abspath $(REPAIR_BUILD))
REPAIR_TREE     := $(REPAIR_BUILD)/tree
REPAIR_TREE_850 := $(REPAIR_BUILD)/tree_850
REPAIR_PATCHES  := $(wildcard repair/rtl.patch repair/model.patch repair/tb.patch)
REPAIR_ALL_PATCHES = $(ECO3_ALL_PATCHES) $(REPAIR_PATCHES)
REPAIR_CONFIG     := signoff/pcc_slice_repair.toml
REPAIR_850_CONFIG := signoff/pcc_slice_repair_850.toml

# Shift mode with the clock gates passing the clock
REPAIR_SHIFT_SDC ?= constraints/shift_gated.sdc

.PHONY: repair-tree

# ----------------------------------------------------------------------------
# Patched copies of the sources
# ----------------------------------------------------------------------------
repair-tree:
	$(PYTHON) eco/tree.py --out $(REPAIR_TREE) --patch $(REPAIR_ALL_PATCHES) \
	  $(addprefix --period ,$(GRADE_PERIODS))
	$(PYTHON) eco/tree.py --out $(REPAIR_TREE_850) --patch $(REPAIR_ALL_PATCHES)

$(REPAIR_TREE)/design.json $(REPAIR_TREE_850)/design.json: repair-tree

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# Every stage of flow.mk on release 1.6's copy, with release 1.4's settings
REPAIR_FLOW_DIR := $(REPAIR_DIR)/flow
REPAIR_FINAL    := $(REPAIR_FLOW_DIR)/final
REPAIR_RESULTS  := $(REPAIR_FLOW_DIR)/results
REPAIR_REPORTS  := $(REPAIR_FLOW_DIR)/reports
REPAIR_ODB      := $(REPAIR_FINAL)/$(DESIGN_NAME).odb
REPAIR_DEF      := $(REPAIR_FINAL)/$(DESIGN_NAME).def
REPAIR_GDS      := $(REPAIR_FINAL)/$(DESIGN_NAME).gds

REPAIR_FLOW_ARGS = FLOW_BUILD=$(REPAIR_BUILD)/flow DESIGN_JSON=$(REPAIR_TREE)/design.json \
                   SDC_FILE=$(GRADE_SDC) SHIFT_SDC_FILE=$(REPAIR_SHIFT_SDC) $(SPARES_SETTINGS) \
                   SCAN_ENABLE_BUFFER=BUFx4_ASAP7_75t_R
REPAIR_STAGES    = synth floorplan pdn place picture congestion cts grt route eco final gds final-picture \
                   view-files flow-ci equiv synth-equiv

.PHONY: repair $(addprefix repair-,$(REPAIR_STAGES))

$(addprefix repair-,$(REPAIR_STAGES)): repair-%: repair-tree
	$(MAKE) --no-print-directory $(REPAIR_FLOW_ARGS) $*

repair: repair-final repair-gds

# ----------------------------------------------------------------------------
# Checks in CI
# ----------------------------------------------------------------------------
# The placed layout before any tree: constraints and taps by the sign-off
# command's early run, and the islands by the floorplan and spare checks
REPAIR_PLACED_DEF := $(REPAIR_RESULTS)/3_place.def

.PHONY: repair-early repair-floorplan-check

repair-early: repair-place
	signoff run $(REPAIR_CONFIG) --early $(REPAIR_PLACED_DEF) -j $(THREADS) --out $(BUILD)/signoff/repair_early

repair-floorplan-check: repair-place
	$(MAKE) --no-print-directory $(REPAIR_FLOW_ARGS) floorplan-check
	$(MAKE) --no-print-directory check-spares CHECK_DEF=$(REPAIR_PLACED_DEF)

# ----------------------------------------------------------------------------
# Views, spare map and picture
# ----------------------------------------------------------------------------
# One layout, so one GDS, netlist, SPEF and LEF; Liberty and SDC are
# written at each grade from that grade's constraints.
REPAIR_VIEWS     := $(REPAIR_FLOW_DIR)/views
REPAIR_VIEWS_850 := $(REPAIR_FLOW_DIR)/views_850
REPAIR_MAP       := $(REPAIR_VIEWS)/$(DESIGN_NAME)_spares.csv
REPAIR_PNG       := $(REPAIR_FINAL)/$(DESIGN_NAME)_spares.png

.PHONY: repair-views repair-map repair-islands-picture

repair-views: repair repair-map
	$(MAKE) --no-print-directory $(REPAIR_FLOW_ARGS) view-files VIEW_SHIFT_AS_READ=1
	$(MAKE) --no-print-directory $(REPAIR_FLOW_ARGS) view-files VIEW_SHIFT_AS_READ=1 VIEWS_DIR=$(REPAIR_VIEWS_850) \
	  VIEWS_LOGS=$(REPAIR_FLOW_DIR)/logs/views_850 SDC_FILE=constraints/func.sdc
	cp $(REPAIR_MAP) $(REPAIR_VIEWS_850)/

$(REPAIR_MAP): $(REPAIR_ODB) flow/spare_map.tcl
	@mkdir -p $(@D)
	SPARE_MAP_ODB=$(REPAIR_ODB) SPARE_MAP=$@ $(PNR) flow/spare_map.tcl 2>&1 | tee $(REPAIR_FLOW_DIR)/logs/7_spare_map.log

repair-map: repair
	$(MAKE) --no-print-directory $(REPAIR_MAP)

$(REPAIR_PNG): $(REPAIR_DEF) $(REPAIR_GDS) flow/picture_spares.py
	$(KLAYOUT_PYTHON) flow/picture_spares.py --def $(REPAIR_DEF) --gds $(REPAIR_GDS) \
	  --tech $(KLAYOUT_TECH_FILE) --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) \
	  --title '$(DESIGN_NAME) release 1.6' --out $@ 2>&1 | tee $(REPAIR_FLOW_DIR)/logs/final_picture_spares.log

repair-islands-picture: repair
	$(MAKE) --no-print-directory $(REPAIR_PNG)

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# Release 1.6's layout at each grade, with that grade's periods,
# constraints, views and parasitics
REPAIR_SIGNOFF_DIR     ?= $(BUILD)/signoff/repair
REPAIR_850_SIGNOFF_DIR ?= $(BUILD)/signoff/repair_850
REPAIR_SCAN_LENGTHS    := $(REPAIR_REPORTS)/scan_chains.txt
REPAIR_CHECK_ARGS       = $(REPAIR_FLOW_ARGS) CHECK_DEF=$(REPAIR_DEF) CHECK_NETLIST=$(REPAIR_FINAL)/$(DESIGN_NAME).v \
                          SCAN_LENGTHS=$(REPAIR_SCAN_LENGTHS) CHECK_SPARE_MAP=$(REPAIR_MAP)
REPAIR_CHECKS           = $(OWN_CHECKS) check-spares check-shift-gated

.PHONY: own-checks-repair own-checks-repair-850

own-checks-repair:
	$(MAKE) --no-print-directory -k $(REPAIR_CHECKS) $(REPAIR_CHECK_ARGS) \
	  CHECK_DESIGN=$(REPAIR_TREE)/design.json CHECK_VIEWS=$(REPAIR_VIEWS) SIGNOFF_DIR=$(REPAIR_SIGNOFF_DIR) \
	  CHECKS_BUILD=$(REPAIR_DIR)/checks \
	  MODE_SDCS='--sdc func=$(GRADE_SDC) --sdc shift=$(REPAIR_SHIFT_SDC)' XCHECK_ARGS='--core-period-ns 1.0'

own-checks-repair-850:
	$(MAKE) --no-print-directory -k $(REPAIR_CHECKS) $(REPAIR_CHECK_ARGS) \
	  CHECK_DESIGN=$(REPAIR_TREE_850)/design.json CHECK_VIEWS=$(REPAIR_VIEWS_850) \
	  SIGNOFF_DIR=$(REPAIR_850_SIGNOFF_DIR) CHECKS_BUILD=$(REPAIR_DIR)/checks_850 \
	  MODE_SDCS='--sdc func=constraints/func.sdc --sdc shift=$(REPAIR_SHIFT_SDC)'

# ----------------------------------------------------------------------------
# Testbench and model
# ----------------------------------------------------------------------------
.PHONY: repair-bench repair-bench-850 repair-bench-on-1.5 repair-bench-on-1.5-850 repair-cases-on-1.5 \
        repair-model-test

repair-bench: repair-tree
	signoff run $(REPAIR_CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/repair_bench

repair-bench-850: repair-tree
	signoff run $(REPAIR_850_CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/repair_bench_850

# Release 1.6's bench on release 1.5's RTL, which must fail: the ID in
# test=apb, test=reset_alone and test=reset_min, and the release 1.6 cases
# in test=directed
REPAIR_ON_1_5_PATCHES = $(ECO3_ALL_PATCHES) $(filter-out repair/rtl.patch,$(REPAIR_PATCHES))

repair-bench-on-1.5:
	$(PYTHON) eco/tree.py --out $(REPAIR_BUILD)/tree_on_1_5 --patch $(REPAIR_ON_1_5_PATCHES) \
	  $(addprefix --period ,$(GRADE_PERIODS))
	signoff run $(REPAIR_CONFIG) -D tree=tree_on_1_5 --only design,bench -j $(THREADS) \
	  --out $(BUILD)/signoff/repair_on_1_5

repair-bench-on-1.5-850:
	$(PYTHON) eco/tree.py --out $(REPAIR_BUILD)/tree_on_1_5_850 --patch $(REPAIR_ON_1_5_PATCHES)
	signoff run $(REPAIR_850_CONFIG) -D tree=tree_on_1_5_850 --only design,bench -j $(THREADS) \
	  --out $(BUILD)/signoff/repair_on_1_5_850

# The release 1.6 cases, each group in a run of its own, on release 1.5's
# RTL. Every run must fail, with lines that name its cases.
repair-cases-on-1.5:
	$(PYTHON) eco/tree.py --out $(REPAIR_BUILD)/cases_on_1_5 --patch $(REPAIR_ON_1_5_PATCHES) \
	  $(addprefix --period ,$(GRADE_PERIODS))
	$(PYTHON) -c 'import json, sys; path = sys.argv[1]; design = json.load(open(path)); \
	  design["bench"]["plusargs"] = ["+test=repair_media", "+test=repair_host", "+test=repair_tag"]; \
	  json.dump(design, open(path, "w"), indent=2)' $(REPAIR_BUILD)/cases_on_1_5/design.json
	signoff run $(REPAIR_CONFIG) -D tree=cases_on_1_5 --only bench -j $(THREADS) \
	  --out $(BUILD)/signoff/repair_cases_on_1_5

repair-model-test: repair-tree
	PCC_CASES=$(abspath tests/cases) $(PYTHON) -m unittest discover -s $(REPAIR_TREE)/model -p 'test_*.py'
