# ============================================================================
# eco3.mk : release 1.5, a metal-only ECO on release 1.4
# ============================================================================
# Release 1.5 changes the ECC_UNCORRECTED count, the host port's ready
# after a framing drop and the ID, with release 1.4's spare cells and
# wires alone. Its sources are release 1.4's (release 1.3's patched copy)
# with the patches of this release applied after those of eco/, grade/
# and eco2/. One layout is signed off at both grades, as release 1.4 is.

ECO3_BUILD    ?= $(BUILD)/eco3
ECO3_DIR      := $(abspath $(ECO3_BUILD))
ECO3_TREE     := $(ECO3_BUILD)/tree
ECO3_TREE_850 := $(ECO3_BUILD)/tree_850
ECO3_PATCHES  := $(wildcard eco3/rtl.patch eco3/model.patch eco3/tb.patch)
ECO3_ALL_PATCHES = $(ECO2_ALL_PATCHES) $(ECO3_PATCHES)
ECO3_CONFIG     := signoff/pcc_slice_eco3.toml
ECO3_850_CONFIG := signoff/pcc_slice_eco3_850.toml

.PHONY: eco3-tree

# ----------------------------------------------------------------------------
# Patched copies of the sources
# ----------------------------------------------------------------------------
eco3-tree:
	$(PYTHON) eco/tree.py --out $(ECO3_TREE) --patch $(ECO3_ALL_PATCHES) $(addprefix --period ,$(GRADE_PERIODS))
	$(PYTHON) eco/tree.py --out $(ECO3_TREE_850) --patch $(ECO3_ALL_PATCHES)

$(ECO3_TREE)/design.json $(ECO3_TREE_850)/design.json: eco3-tree

# ----------------------------------------------------------------------------
# Build folders and results
# ----------------------------------------------------------------------------
ECO3_RESULTS := $(ECO3_DIR)/results
ECO3_REPORTS := $(ECO3_DIR)/reports
ECO3_LOGS    := $(ECO3_DIR)/logs
ECO3_STAMPS  := $(ECO3_DIR)/stamps
ECO3_FINAL   := $(ECO3_DIR)/final
ECO3_SDC     := $(GRADE_SDC)

ECO3_SYNTH_NETLIST   := $(ECO3_RESULTS)/1_synth.v
ECO3_SIGNOFF_NETLIST := $(ECO3_DIR)/synth/$(DESIGN_NAME).v

ECO3_RTL_FILES = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO3_TREE)/design.json 2>/dev/null)

.PHONY: eco3-synth

# ----------------------------------------------------------------------------
# Synthesis of the patched copy, for the proof only
# ----------------------------------------------------------------------------
# As release 1.4 is synthesized: the grade's script and 1 GHz constraints.
# The layout does not use this netlist; the sign-off proves the hand
# mapping against it.
ECO3_SYNTH_INPUTS = $(ECO3_RTL_FILES) $(SDC_SOURCES) tools/synth.tcl tools/tools.mk

$(ECO3_STAMPS)/synth.sha: $(ECO3_TREE)/design.json FORCE
	@mkdir -p $(ECO3_STAMPS)
	@{ printf '%s\n' $(foreach v,$(SYNTH_VARS) ECO3_SDC,'$(v)=$($(v))'); sha256sum $(ECO3_SYNTH_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: eco3 synth.sha changed"; fi

$(ECO3_SYNTH_NETLIST): $(ECO3_STAMPS)/synth.sha
	@mkdir -p $(ECO3_RESULTS) $(ECO3_REPORTS) $(ECO3_LOGS)
	@printf '%s\n' $(ECO3_RTL_FILES) > $(ECO3_DIR)/rtl_files.txt
	SYNTH_RESULTS=$(ECO3_RESULTS) SYNTH_REPORTS=$(ECO3_REPORTS) RTL_FILE_LIST=$(ECO3_DIR)/rtl_files.txt \
	  SDC_FILE=$(abspath $(ECO3_SDC)) $(SYNTH) 2>&1 | tee $(ECO3_LOGS)/1_synth.log

$(ECO3_SIGNOFF_NETLIST): $(ECO3_SYNTH_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

eco3-synth: $(ECO3_SIGNOFF_NETLIST)

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------
# Four steps, each with a database or DEF of its own: the pin moves of the
# mapping on release 1.4's final database, the touched nets routed in a
# separate session that holds every other net as special wiring, their
# wiring spliced into the edited DEF, and the final database read from
# that DEF. No repair or filler step runs, since both add or move cells.
ECO3_MAPPING   := eco3/mapping.txt
ECO3_START_ODB := $(SPARES_ODB)
ECO3_EDIT_DEF  := $(ECO3_RESULTS)/eco3_1_edit.def
ECO3_TOUCHED   := $(ECO3_REPORTS)/metal_eco_touched.txt
ECO3_ROUTE_DEF := $(ECO3_RESULTS)/eco3_2_route.def
ECO3_SPLICED   := $(ECO3_RESULTS)/eco3_3_splice.def
ECO3_ODB       := $(ECO3_FINAL)/$(DESIGN_NAME).odb
ECO3_DEF       := $(ECO3_FINAL)/$(DESIGN_NAME).def
ECO3_GDS       := $(ECO3_FINAL)/$(DESIGN_NAME).gds

ECO3_ROUTE_VARS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER GRT_LAYER_ADJUSTMENTS \
                  GRT_CONGESTION_ITERATIONS DROUTE_END_ITER DROUTE_TIME_LIMIT DROUTE_SEED ROUTE_THREADS
ECO3_FINAL_VARS = $(TIMING_VARS) RCX_RULES SCAN_OUT_PORT ROUTE_THREADS

define eco3_stamp
	@mkdir -p $(ECO3_STAMPS)
	@{ printf '%s\n' $(foreach v,$(2),'$(v)=$($(v))'); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: eco3 $(@F) changed"; fi
endef

.PHONY: eco3 eco3-gds eco3-start

# Release 1.4's final database, built by its own flow when it is missing
eco3-start:
	@test -f $(ECO3_START_ODB) || $(MAKE) --no-print-directory spares-final

$(ECO3_STAMPS)/edit.sha: eco3-start FORCE
	$(call eco3_stamp,$(ECO3_START_ODB) $(ECO3_MAPPING) flow/metal_eco.tcl,DESIGN_NAME)

$(ECO3_EDIT_DEF) $(ECO3_TOUCHED): $(ECO3_STAMPS)/edit.sha
	@mkdir -p $(ECO3_RESULTS) $(ECO3_REPORTS) $(ECO3_LOGS)
	METAL_ECO_START_ODB=$(ECO3_START_ODB) METAL_ECO_MAPPING=$(ECO3_MAPPING) METAL_ECO_RESULTS=$(ECO3_RESULTS) \
	  METAL_ECO_REPORTS=$(ECO3_REPORTS) $(PNR) flow/metal_eco.tcl 2>&1 | tee $(ECO3_LOGS)/eco3_1_edit.log

$(ECO3_STAMPS)/route.sha: $(ECO3_EDIT_DEF) FORCE
	$(call eco3_stamp,$(ECO3_EDIT_DEF) $(ECO3_TOUCHED) flow/metal_route.tcl,$(ECO3_ROUTE_VARS))

$(ECO3_ROUTE_DEF): $(ECO3_STAMPS)/route.sha
	METAL_ROUTE_DEF=$(ECO3_EDIT_DEF) METAL_ROUTE_TOUCHED=$(ECO3_TOUCHED) METAL_ROUTE_OUT=$@ \
	  METAL_ECO_REPORTS=$(ECO3_REPORTS) $(PNR_BACKEND) flow/metal_route.tcl 2>&1 | tee $(ECO3_LOGS)/eco3_2_route.log

$(ECO3_SPLICED): $(ECO3_ROUTE_DEF) flow/splice_nets.py
	$(PYTHON) flow/splice_nets.py --edited $(ECO3_EDIT_DEF) --routed $(ECO3_ROUTE_DEF) --nets $(ECO3_TOUCHED) \
	  --out $@ 2>&1 | tee $(ECO3_LOGS)/eco3_3_splice.log

$(ECO3_STAMPS)/final.sha: $(ECO3_SPLICED) FORCE
	$(call eco3_stamp,$(ECO3_SPLICED) $(TIMING_INPUTS) flow/metal_final.tcl,$(ECO3_FINAL_VARS))

$(ECO3_ODB): $(ECO3_STAMPS)/final.sha
	@mkdir -p $(ECO3_FINAL)
	METAL_FINAL_DEF=$(ECO3_SPLICED) METAL_ECO_FINAL=$(ECO3_FINAL) METAL_ECO_RESULTS=$(ECO3_RESULTS) \
	  METAL_ECO_REPORTS=$(ECO3_REPORTS) REPORTS_DIR=$(ECO3_REPORTS) SDC_FILE=$(abspath $(ECO3_SDC)) \
	  $(PNR_BACKEND) flow/metal_final.tcl 2>&1 | tee $(ECO3_LOGS)/eco3_4_final.log

$(ECO3_DEF) $(ECO3_FINAL)/$(DESIGN_NAME).v $(ECO3_FINAL)/$(DESIGN_NAME).spef: $(ECO3_ODB)

$(ECO3_GDS): $(ECO3_DEF) flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py --def $(ECO3_DEF) --tech $(KLAYOUT_TECH_FILE) \
	  --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --gds $(GDS_FILES) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --top $(DESIGN_NAME) --out $@ 2>&1 | tee $(ECO3_LOGS)/eco3_gds.log

eco3: $(ECO3_ODB)
eco3-gds: $(ECO3_GDS)

# ----------------------------------------------------------------------------
# Views, spare map and picture
# ----------------------------------------------------------------------------
# One layout, so one GDS, netlist, SPEF and LEF; Liberty and SDC are
# written at each grade from that grade's constraints. The spare map marks
# the spares that the change uses.
ECO3_VIEWS     := $(ECO3_DIR)/views
ECO3_VIEWS_850 := $(ECO3_DIR)/views_850
ECO3_MAP       := $(ECO3_VIEWS)/$(DESIGN_NAME)_spares.csv
ECO3_PNG       := $(ECO3_FINAL)/$(DESIGN_NAME)_spares.png
ECO3_USED_SPARES = $(shell awk '$$1 != "tie" && $$2 ~ /^spare_/ {print $$2}' $(ECO3_MAPPING) | sort -u)

.PHONY: eco3-views eco3-map eco3-picture

eco3-views: eco3-gds eco3-map
	$(MAKE) --no-print-directory view-files VIEWS_DIR=$(ECO3_VIEWS) VIEWS_SOURCE=$(ECO3_FINAL) \
	  VIEWS_LOGS=$(ECO3_LOGS)/views SDC_FILE=$(abspath $(GRADE_SDC))
	$(MAKE) --no-print-directory view-files VIEWS_DIR=$(ECO3_VIEWS_850) VIEWS_SOURCE=$(ECO3_FINAL) \
	  VIEWS_LOGS=$(ECO3_LOGS)/views_850 SDC_FILE=$(abspath constraints/func.sdc)
	cp $(ECO3_MAP) $(ECO3_VIEWS_850)/

$(ECO3_MAP): $(ECO3_ODB) flow/spare_map.tcl
	@mkdir -p $(@D)
	SPARE_MAP_ODB=$(ECO3_ODB) SPARE_MAP=$@ $(PNR) flow/spare_map.tcl 2>&1 | tee $(ECO3_LOGS)/eco3_spare_map.log

eco3-map: eco3
	$(MAKE) --no-print-directory $(ECO3_MAP)

# Used spares and the touched nets are marked over the routed GDS
$(ECO3_PNG): $(ECO3_DEF) $(ECO3_GDS) $(ECO3_TOUCHED) flow/picture_spares.py
	$(KLAYOUT_PYTHON) flow/picture_spares.py --def $(ECO3_DEF) --gds $(ECO3_GDS) \
	  --tech $(KLAYOUT_TECH_FILE) --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) \
	  --used $(ECO3_USED_SPARES) --nets $$(cat $(ECO3_TOUCHED)) \
	  --title '$(DESIGN_NAME) release 1.5' --out $@ 2>&1 | tee $(ECO3_LOGS)/eco3_picture.log

eco3-picture: eco3-gds
	$(MAKE) --no-print-directory $(ECO3_PNG)

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# Release 1.5's layout at each grade, with that grade's periods,
# constraints, views and parasitics. The spare check holds every spare
# that the mapping does not use to release 1.4's DEF. The scan chains are
# release 1.4's.
ECO3_SIGNOFF_DIR     ?= $(BUILD)/signoff/eco3
ECO3_850_SIGNOFF_DIR ?= $(BUILD)/signoff/eco3_850
ECO3_CHECK_ARGS       = $(SPARES_FLOW_ARGS) CHECK_DEF=$(ECO3_DEF) CHECK_NETLIST=$(ECO3_FINAL)/$(DESIGN_NAME).v \
                        SCAN_LENGTHS=$(SPARES_SCAN_LENGTHS) CHECK_SPARE_MAP=$(ECO3_MAP) \
                        CHECK_SPARE_USED='$(ECO3_USED_SPARES)' CHECK_SPARE_BASE=$(SPARES_DEF)

.PHONY: own-checks-eco3 own-checks-eco3-850

own-checks-eco3:
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) check-spares check-touched-paths $(ECO3_CHECK_ARGS) \
	  CHECK_DESIGN=$(ECO3_TREE)/design.json CHECK_VIEWS=$(ECO3_VIEWS) SIGNOFF_DIR=$(ECO3_SIGNOFF_DIR) \
	  BASE_SIGNOFF_DIR=$(SPARES_SIGNOFF_DIR) CHECKS_BUILD=$(ECO3_DIR)/checks \
	  MODE_SDCS='--sdc func=$(GRADE_SDC) --sdc shift=constraints/shift.sdc' XCHECK_ARGS='--core-period-ns 1.0'

own-checks-eco3-850:
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) check-spares check-touched-paths $(ECO3_CHECK_ARGS) \
	  CHECK_DESIGN=$(ECO3_TREE_850)/design.json CHECK_VIEWS=$(ECO3_VIEWS_850) \
	  SIGNOFF_DIR=$(ECO3_850_SIGNOFF_DIR) BASE_SIGNOFF_DIR=$(SPARES_850_SIGNOFF_DIR) \
	  CHECKS_BUILD=$(ECO3_DIR)/checks_850 \
	  MODE_SDCS='--sdc func=constraints/func.sdc --sdc shift=constraints/shift.sdc'

# Worst slack through each touched net at SS, TT and FF, on the flow's
# extracted wires of both layouts, against release 1.4's
.PHONY: check-touched-paths

check-touched-paths:
	$(PYTHON) scripts/touched_paths.py --def $(CHECK_DEF) $(MODE_SDCS) --clock-tree-built --jobs 4 \
	  $(foreach corner,SS TT FF,--spef $(corner)=$(ECO3_FINAL)/$(DESIGN_NAME).spef \
	  --base-spef $(corner)=$(SPARES_FINAL)/$(DESIGN_NAME).spef) \
	  --base-def $(SPARES_DEF) --nets $(ECO3_TOUCHED)

# ----------------------------------------------------------------------------
# Mapping check
# ----------------------------------------------------------------------------
# The patch script compares a routed netlist with release 1.5's copy
# synthesized for the proof, on random patterns and then by the solver:
# no register input and no output may differ. On release 1.5's netlist it
# passes; on release 1.4's (ECO3_MAPPING_OLD=$(SPARES_FINAL)/$(DESIGN_NAME).v)
# it finds the register inputs and the output that the RTL changes, and
# fails. The netlists are not rebuilt here: make eco3 and eco3-synth first.
# make signoff does not run this target; the sign-off command's equivalence
# check proves the routed netlist in every release run.
ECO3_MAPPING_OLD    ?= $(ECO3_FINAL)/$(DESIGN_NAME).v
ECO3_MAPPING_REPORT := $(ECO3_DIR)/checks/mapping_check.txt

.PHONY: check-eco3-mapping

check-eco3-mapping:
	@test -f $(ECO3_MAPPING_OLD) || { echo "mapping check: no netlist $(ECO3_MAPPING_OLD)"; exit 1; }
	@test -f $(ECO3_SYNTH_NETLIST) || { echo "mapping check: no netlist $(ECO3_SYNTH_NETLIST)"; exit 1; }
	@mkdir -p $(dir $(ECO3_MAPPING_REPORT))
	@rm -f $(ECO3_MAPPING_REPORT)
	$(PYTHON) flow/eco_patch.py --old $(ECO3_MAPPING_OLD) --new $(ECO3_SYNTH_NETLIST) \
	  --top $(DESIGN_NAME) --liberty $(ECO2_LIBERTY) --keep-ports '$(SCAN_OUT_PORT)*' --prefix eco3_ \
	  --threads $(THREADS) --edits $(ECO3_DIR)/checks/mapping_edits.tcl --report $(ECO3_MAPPING_REPORT)
	@grep -qx 'changed register inputs: 0' $(ECO3_MAPPING_REPORT) || { echo "mapping check: FAIL, register inputs differ"; exit 1; }
	@grep -qx 'changed outputs: 0' $(ECO3_MAPPING_REPORT) || { echo "mapping check: FAIL, outputs differ"; exit 1; }
	@echo "mapping check: PASS, $(ECO3_MAPPING_OLD) has no changed register input or output"
