# ============================================================================
# flow.mk : synthesis, floorplan and placement stages
# ============================================================================

BUILD        ?= build
FLOW_BUILD   ?= $(BUILD)/flow
THREADS      ?= 4
PYTHON       ?= python3
DESIGN_JSON  ?= design.json
SDC_FILE     ?= constraints/func.sdc

FLOW_SCRIPTS := $(abspath flow)
include $(FLOW_SCRIPTS)/config.mk

FLOW_DIR     := $(abspath $(FLOW_BUILD))
RESULTS_DIR  := $(FLOW_DIR)/results
REPORTS_DIR  := $(FLOW_DIR)/reports
LOGS_DIR     := $(FLOW_DIR)/logs
STAMPS_DIR   := $(FLOW_DIR)/stamps

SYNTH_NETLIST  := $(RESULTS_DIR)/1_synth.v
FLOORPLAN_ODB  := $(RESULTS_DIR)/2_1_floorplan.odb
FLOORPLAN_DEF  := $(RESULTS_DIR)/2_1_floorplan.def
PDN_ODB        := $(RESULTS_DIR)/2_2_pdn.odb
PLACED_ODB     := $(RESULTS_DIR)/3_place.odb
PLACED_DEF     := $(RESULTS_DIR)/3_place.def
PLACED_PNG     := $(REPORTS_DIR)/3_place.png

RTL_FILES := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
DESIGN_TOP := $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN_JSON))

export FLOW_SCRIPTS RESULTS_DIR REPORTS_DIR SYNTH_NETLIST THREADS PYTHON DESIGN_TOP
export SDC_FILE := $(abspath $(SDC_FILE))
export RTL_FILE_LIST := $(FLOW_DIR)/rtl_files.txt
export SYNTH_RESULTS := $(RESULTS_DIR)
export SYNTH_REPORTS := $(REPORTS_DIR)
export SCAN_ASYNC_INPUTS

.PHONY: synth floorplan pdn place picture congestion flow-ci floorplan-check floorplan-check-case FORCE
.DELETE_ON_ERROR:

synth:     $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_ODB)
pdn:       $(PDN_ODB)
place:     $(PLACED_ODB)
picture:   $(PLACED_PNG)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage runs again when the content of its inputs or its settings change,
# not their dates. Each stamp is rewritten only when its sum changes.
define stamp
	@mkdir -p $(STAMPS_DIR)
	@{ printf '%s\n' $(foreach v,$(2),'$(v)=$($(v))'); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

SYNTH_INPUTS     = $(RTL_FILES) $(DESIGN_JSON) $(SDC_FILE) tools/synth.tcl tools/tools.mk
SYNTH_VARS       = DESIGN_TOP SDC_HELPER_DIR SYNTH_LIB_FILES MACRO_LIB_FILES SYNTH_DONT_USE_CELLS SYNTH_EFFORT THREADS
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(SDC_FILE) $(addprefix flow/,views.tcl floorplan.tcl macros.tcl pins.py)
FLOORPLAN_VARS   = PLACE_LIB_FILES SC_LEFS MACRO_LEFS CORE_UTILIZATION DIE_ASPECT CORE_MARGIN TAP_CELL_NAME \
                   TAP_DISTANCE MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y TAG_CHANNEL TAG_PAIR_GAP NORTH_BAND_MIN \
                   LINE_SRAM_GAP IO_PLACER_V PIN_MIN_TRACKS PIN_CORNER_AVOID
PDN_INPUTS       = $(FLOORPLAN_ODB) $(SDC_FILE) $(addprefix flow/,views.tcl pdn.tcl scan.tcl)
PDN_VARS         = SCAN_FLOP SCAN_ENABLE_PORT
PLACE_INPUTS     = $(PDN_ODB) $(SDC_FILE) $(addprefix flow/,views.tcl place.tcl scan.tcl reports.tcl)
PLACE_VARS       = PLACE_LIB_FILES DONT_USE_CELLS PLACE_DENSITY PLACE_SEED MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                   MIN_CLK_ROUTING_LAYER SETUP_SLACK_MARGIN SCAN_CHAINS SCAN_LOCKUP SCAN_DOMAINS \
                   SCAN_ASYNC_INPUTS SCAN_IN_PORT SCAN_OUT_PORT THREADS

$(STAMPS_DIR)/synth.sha: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_VARS))
$(STAMPS_DIR)/floorplan.sha: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(FLOORPLAN_VARS))
$(STAMPS_DIR)/pdn.sha: $(FLOORPLAN_ODB) FORCE
	$(call stamp,$(PDN_INPUTS),$(PDN_VARS))
$(STAMPS_DIR)/place.sha: $(PDN_ODB) FORCE
	$(call stamp,$(PLACE_INPUTS),$(PLACE_VARS))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(SYNTH_NETLIST): $(STAMPS_DIR)/synth.sha
	@mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOGS_DIR)
	@printf '%s\n' $(RTL_FILES) > $(RTL_FILE_LIST)
	$(SYNTH) 2>&1 | tee $(LOGS_DIR)/1_synth.log

$(FLOORPLAN_ODB): $(STAMPS_DIR)/floorplan.sha
	@mkdir -p $(LOGS_DIR)
	$(PNR) flow/floorplan.tcl 2>&1 | tee $(LOGS_DIR)/2_1_floorplan.log

$(PDN_ODB): $(STAMPS_DIR)/pdn.sha
	$(PNR) flow/pdn.tcl 2>&1 | tee $(LOGS_DIR)/2_2_pdn.log

$(PLACED_ODB): $(STAMPS_DIR)/place.sha
	$(PNR) flow/place.tcl 2>&1 | tee $(LOGS_DIR)/3_place.log

$(PLACED_DEF): $(PLACED_ODB)

$(PLACED_PNG): $(PLACED_DEF) flow/picture.tcl
	$(PICTURE) flow/picture.tcl 2>&1 | tee $(LOGS_DIR)/picture.log

# A global route of the placed design, for overflow and wire-aware slack
congestion: $(PLACED_ODB)
	$(PNR) flow/congestion.tcl 2>&1 | tee $(LOGS_DIR)/3_congestion.log

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The flow in CI: every stage, then constraints, macros and supplies of the
# placed design, its congestion and the floorplan and scan plan.
flow-ci: $(PLACED_ODB)
	$(PNR) flow/ci_checks.tcl 2>&1 | tee $(LOGS_DIR)/ci_checks.log
	$(MAKE) --no-print-directory congestion floorplan-check picture

floorplan-check: $(PLACED_DEF)
	$(PYTHON) flow/check_floorplan.py --floorplan $(FLOORPLAN_DEF) --placed $(PLACED_DEF) \
	  --netlist $(SYNTH_NETLIST) --top $(DESIGN_TOP) --config flow/config.mk \
	  --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)

# The small case must pass as drawn and fail, naming the pin, once one north
# pin is moved to the south edge.
CASE_DIR   = tests/cases/floorplan_pin_edge
CASE_CHECK = $(PYTHON) flow/check_floorplan.py --floorplan $(CASE_DIR)/placed.def --netlist $(CASE_DIR)/ports.v \
             --config $(CASE_DIR)/config.mk --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)

floorplan-check-case:
	@mkdir -p $(FLOW_DIR)
	$(CASE_CHECK) --placed $(CASE_DIR)/placed.def
	@if $(CASE_CHECK) --placed $(CASE_DIR)/placed_pin_south.def > $(FLOW_DIR)/floorplan_case.log 2>&1; then \
	  echo "floorplan check passed a pin on the wrong edge"; exit 1; fi
	@grep -q "pin host_req_data\[1\] is on the south edge, planned north" $(FLOW_DIR)/floorplan_case.log || \
	  { cat $(FLOW_DIR)/floorplan_case.log; echo "floorplan check failed for another reason"; exit 1; }
	@echo "floorplan check fails on a pin moved to the south edge, as it should"
