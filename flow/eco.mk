# ============================================================================
# eco.mk : release 1.1, a functional ECO on the release 1.0 database
# ============================================================================

ECO1_BUILD    ?= $(BUILD)/eco1
ECO1_DIR      := $(abspath $(ECO1_BUILD))
ECO1_TREE     := $(ECO1_BUILD)/tree
ECO1_RESULTS  := $(ECO1_DIR)/results
ECO1_REPORTS  := $(ECO1_DIR)/reports
ECO1_LOGS     := $(ECO1_DIR)/logs
ECO1_STAMPS   := $(ECO1_DIR)/stamps
ECO1_FINAL    := $(ECO1_DIR)/final
ECO1_PATCHES  := eco/rtl.patch eco/model.patch eco/tb.patch
ECO1_CONFIG   := signoff/pcc_slice_eco1.toml

ECO1_SYNTH_NETLIST := $(ECO1_RESULTS)/1_synth.v
ECO1_SIGNOFF_NETLIST := $(ECO1_DIR)/synth/$(DESIGN_NAME).v
ECO1_EDITS    := $(ECO1_RESULTS)/eco_edits.tcl
ECO1_ODB      := $(ECO1_FINAL)/$(DESIGN_NAME).odb
ECO1_DEF      := $(ECO1_FINAL)/$(DESIGN_NAME).def
ECO1_GDS      := $(ECO1_FINAL)/$(DESIGN_NAME).gds
ECO1_PNG      := $(ECO1_FINAL)/$(DESIGN_NAME).png

.PHONY: eco-tree eco-synth eco-edits eco eco-gds eco-picture eco-bench

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------
# The copy is written again at every call; files whose content is unchanged
# keep their dates and sums.
eco-tree:
	$(PYTHON) eco/tree.py --out $(ECO1_TREE) --patch $(ECO1_PATCHES)

$(ECO1_TREE)/design.json: eco-tree

ECO1_RTL_FILES = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO1_TREE)/design.json 2>/dev/null)

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------
ECO1_SYNTH_INPUTS = $(ECO1_RTL_FILES) $(SDC_SOURCES) tools/synth.tcl tools/tools.mk

$(ECO1_STAMPS)/synth.sha: eco-tree FORCE
	@mkdir -p $(ECO1_STAMPS)
	@{ printf '%s\n' $(foreach v,$(SYNTH_VARS),'$(v)=$($(v))'); sha256sum $(ECO1_SYNTH_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: eco synth.sha changed"; fi

$(ECO1_SYNTH_NETLIST): $(ECO1_STAMPS)/synth.sha
	@mkdir -p $(ECO1_RESULTS) $(ECO1_REPORTS) $(ECO1_LOGS)
	@printf '%s\n' $(ECO1_RTL_FILES) > $(ECO1_DIR)/rtl_files.txt
	SYNTH_RESULTS=$(ECO1_RESULTS) SYNTH_REPORTS=$(ECO1_REPORTS) RTL_FILE_LIST=$(ECO1_DIR)/rtl_files.txt \
	  $(SYNTH) 2>&1 | tee $(ECO1_LOGS)/1_synth.log

$(ECO1_SIGNOFF_NETLIST): $(ECO1_SYNTH_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

eco-synth: $(ECO1_SIGNOFF_NETLIST)

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
ECO1_LIBERTY = $(SLOW_LIB_FILES) $(MACRO_LIB_FILES)

$(ECO1_EDITS): $(ECO1_SYNTH_NETLIST) $(FINAL_ODB) eco/registers.txt flow/eco_patch.py
	$(PYTHON) flow/eco_patch.py --old $(FINAL_DIR)/$(DESIGN_NAME).v --new $(ECO1_SYNTH_NETLIST) \
	  --top $(DESIGN_NAME) --liberty $(ECO1_LIBERTY) --registers eco/registers.txt \
	  --keep-ports '$(SCAN_OUT_PORT)*' --edits $@ --report $(ECO1_REPORTS)/eco1_patch.txt

eco-edits: $(ECO1_EDITS)

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------
ECO1_STAGE_INPUTS = $(ECO1_EDITS) $(FINAL_ODB) $(TIMING_INPUTS) flow/functional_eco.tcl $(ECO1_REPAIR_TCL)
ECO1_STAGE_VARS   = $(TIMING_VARS) RCX_RULES HOLD_CELLS FILL_CELLS REPAIR_DESIGN_ARGS SCAN_OUT_PORT DROUTE_END_ITER \
                   DROUTE_TIME_LIMIT DROUTE_SEED ECO1_REPAIR_TCL ROUTE_THREADS

$(ECO1_STAMPS)/eco.sha: $(ECO1_EDITS) FORCE
	@mkdir -p $(ECO1_STAMPS)
	$(call stamp,$(ECO1_STAGE_INPUTS),$(ECO1_STAGE_VARS))

$(ECO1_ODB): $(ECO1_STAMPS)/eco.sha
	@mkdir -p $(ECO1_FINAL) $(ECO1_LOGS)
	ECO1_START_ODB=$(FINAL_ODB) ECO1_EDITS=$(ECO1_EDITS) ECO1_RESULTS=$(ECO1_RESULTS) ECO1_FINAL=$(ECO1_FINAL) \
	  ECO1_REPORTS=$(ECO1_REPORTS) REPORTS_DIR=$(ECO1_REPORTS) \
	  $(PNR_BACKEND) flow/functional_eco.tcl 2>&1 | tee $(ECO1_LOGS)/eco1.log

$(ECO1_DEF): $(ECO1_ODB)

$(ECO1_GDS): $(ECO1_DEF) flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py --def $(ECO1_DEF) --tech $(KLAYOUT_TECH_FILE) \
	  --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --gds $(GDS_FILES) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --top $(DESIGN_NAME) --out $@ 2>&1 | tee $(ECO1_LOGS)/eco1_gds.log

eco: $(ECO1_ODB)
eco-gds: $(ECO1_GDS)

$(ECO1_FINAL)/$(DESIGN_NAME).v $(ECO1_FINAL)/$(DESIGN_NAME).spef: $(ECO1_ODB)

# ----------------------------------------------------------------------------
# Views and picture of release 1.1
# ----------------------------------------------------------------------------
ECO1_VIEWS := $(ECO1_DIR)/views

$(ECO1_PNG): $(ECO1_DEF) flow/picture.tcl
	PICTURE_DEF=$(ECO1_DEF) PICTURE_PNG=$@ PICTURE_LAYERS=routed \
	  $(PICTURE) flow/picture.tcl 2>&1 | tee $(ECO1_LOGS)/eco1_picture.log

eco-picture: $(ECO1_PNG)

# ----------------------------------------------------------------------------
# Checks in CI
# ----------------------------------------------------------------------------
# The patched copy's lock, design and testbench, which need no layout
eco-bench: eco-tree
	signoff run $(ECO1_CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/eco1_bench
