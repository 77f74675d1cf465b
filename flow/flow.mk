# ============================================================================
# flow.mk : synthesis, floorplan and placement stages
# ============================================================================

BUILD        ?= build
FLOW_BUILD   ?= $(BUILD)/flow
THREADS      ?= 4
PYTHON       ?= python3
# A Python with the klayout module, for the GDS merge
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
DESIGN_JSON  ?= design.json
SDC_FILE     ?= constraints/func.sdc
SHIFT_SDC_FILE ?= constraints/shift.sdc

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
CTS_ODB        := $(RESULTS_DIR)/4_cts.odb
GRT_ODB        := $(RESULTS_DIR)/5_1_grt.odb
ROUTE_ODB      := $(RESULTS_DIR)/5_2_route.odb
ECO_ODB        := $(RESULTS_DIR)/5_3_eco.odb
FINAL_DIR      := $(FLOW_DIR)/final
FINAL_ODB      := $(FINAL_DIR)/$(DESIGN_NAME).odb
FINAL_DEF      := $(FINAL_DIR)/$(DESIGN_NAME).def
FINAL_GDS      := $(FINAL_DIR)/$(DESIGN_NAME).gds
FINAL_PNG      := $(FINAL_DIR)/$(DESIGN_NAME).png
SIGNOFF_NETLIST := $(FLOW_DIR)/synth/$(DESIGN_NAME).v
VIEWS_DIR      := $(FLOW_DIR)/views
VIEW_CORNERS   := slow typical fast
VIEW_LIBS       = $(VIEWS_DIR)/$(DESIGN_NAME).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib)
VIEW_SDCS       = $(foreach mode,$(MODES),$(VIEWS_DIR)/$(DESIGN_NAME)_$(mode).sdc)
VIEW_COPIES     = $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME),.v .spef .gds)

RTL_FILES := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
DESIGN_TOP := $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN_JSON))

export FLOW_SCRIPTS RESULTS_DIR REPORTS_DIR FINAL_DIR VIEWS_DIR SYNTH_NETLIST THREADS PYTHON DESIGN_TOP
export SDC_FILE := $(abspath $(SDC_FILE))
export SHIFT_SDC_FILE := $(abspath $(SHIFT_SDC_FILE))
export RTL_FILE_LIST := $(FLOW_DIR)/rtl_files.txt
export SYNTH_RESULTS := $(RESULTS_DIR)
export SYNTH_REPORTS := $(REPORTS_DIR)
export SCAN_ASYNC_INPUTS

.PHONY: synth floorplan pdn place picture congestion cts grt route eco final gds final-picture view-files flow-ci floorplan-check floorplan-check-case FORCE
.DELETE_ON_ERROR:

synth:     $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_ODB)
pdn:       $(PDN_ODB)
place:     $(PLACED_ODB)
picture:   $(PLACED_PNG)
cts:       $(CTS_ODB)
grt:       $(GRT_ODB)
route:     $(ROUTE_ODB)
eco:       $(ECO_ODB)
final:     $(FINAL_ODB) $(SIGNOFF_NETLIST)
gds:       $(FINAL_GDS)
final-picture: $(FINAL_PNG)
view-files: $(VIEW_LIBS) $(VIEW_SDCS) $(VIEW_COPIES)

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

# The mode files source the others of their folder.
SDC_SOURCES      = $(wildcard $(dir $(SDC_FILE))*.sdc)
SYNTH_INPUTS     = $(RTL_FILES) $(DESIGN_JSON) $(SDC_SOURCES) tools/synth.tcl tools/tools.mk
SYNTH_VARS       = DESIGN_TOP SDC_HELPER_DIR SYNTH_LIB_FILES MACRO_LIB_FILES SYNTH_DONT_USE_CELLS SYNTH_EFFORT THREADS
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(SDC_SOURCES) $(addprefix flow/,views.tcl floorplan.tcl macros.tcl pins.py)
FLOORPLAN_VARS   = PLACE_LIB_FILES SC_LEFS MACRO_LEFS CORE_UTILIZATION DIE_ASPECT CORE_MARGIN CORE_ROWS CORE_SITES TAP_CELL_NAME \
                   TAP_DISTANCE MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y TAG_CHANNEL TAG_PAIR_GAP NORTH_BAND_MIN \
                   LINE_SRAM_GAP IO_PLACER_V PIN_MIN_TRACKS PIN_CORNER_AVOID
PDN_INPUTS       = $(FLOORPLAN_ODB) $(SDC_SOURCES) $(addprefix flow/,views.tcl pdn.tcl scan.tcl)
PDN_VARS         = SCAN_FLOP SCAN_ENABLE_PORT
PLACE_INPUTS     = $(PDN_ODB) $(SDC_SOURCES) $(addprefix flow/,views.tcl place.tcl scan.tcl reports.tcl) \
                   $(if $(filter 1,$(SPARE_STAGE)),flow/spares.tcl)
PLACE_VARS       = PLACE_LIB_FILES DONT_USE_CELLS PLACE_DENSITY PLACE_SEED MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                   MIN_CLK_ROUTING_LAYER SETUP_SLACK_MARGIN SCAN_CHAINS SCAN_LOCKUP SCAN_DOMAINS \
                   SCAN_ASYNC_INPUTS SCAN_END_AVOID SCAN_IN_PORT SCAN_OUT_PORT THREADS \
                   $(if $(filter 1,$(SPARE_STAGE)),SPARE_STAGE SPARE_PITCH SPARE_MIX SPARE_TIEHI SPARE_TIELO SPARE_UNITS)
PLACE_VARS      += $(if $(SCAN_ENABLE_BUFFER),SCAN_ENABLE_BUFFER)
TIMING_INPUTS    = $(SDC_SOURCES) $(addprefix flow/,corners.tcl modes.tcl reports.tcl)
TIMING_VARS      = SLOW_LIB_FILES FAST_LIB_FILES MACRO_LIB_FILES MODES CORNERS DONT_USE_CELLS \
                   MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER
CTS_INPUTS       = $(PLACED_ODB) $(TIMING_INPUTS) $(addprefix flow/,cts.tcl clocks.tcl scan_order.tcl)
CTS_VARS         = $(TIMING_VARS) CTS_BUF_LIST CTS_ROOT_BUF CTS_WIRE_LAYER CTS_MAX_SKEW CTS_CLUSTER_SIZE \
                   CTS_CLUSTER_DIAMETER CTS_INSERTION_TARGET MACRO_CLOCK_PIN MACRO_CLOCK_BUFFER \
                   SCAN_CHAINS SCAN_IN_PORT SCAN_OUT_PORT \
                   CLOCK_PAD_BUFFER HOLD_CELLS \
                   CTS_SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN THREADS
GRT_INPUTS       = $(CTS_ODB) $(TIMING_INPUTS) flow/grt.tcl
GRT_VARS         = $(TIMING_VARS) GRT_LAYER_ADJUSTMENTS GRT_CONGESTION_ITERATIONS GRT_SETUP_SLACK_MARGIN \
                   HOLD_CELLS HOLD_SLACK_MARGIN ROUTE_THREADS
ROUTE_INPUTS     = $(GRT_ODB) $(TIMING_INPUTS) flow/route.tcl
ROUTE_VARS       = $(TIMING_VARS) DROUTE_END_ITER DROUTE_TIME_LIMIT DROUTE_SEED ROUTE_THREADS
ECO_INPUTS       = $(ROUTE_ODB) $(TIMING_INPUTS) flow/eco.tcl $(ROUTE_ECO_TCL)
ECO_VARS         = $(TIMING_VARS) RCX_RULES SCAN_ENABLE_PORT HOLD_CELLS ECO_ROUNDS ECO_SETUP_SLACK_MARGIN ECO_HOLD_SLACK_MARGIN ECO_LOCKUP_TO_LEAF_UM \
                   DROUTE_TIME_LIMIT ROUTE_ECO_TCL ROUTE_THREADS
FINAL_INPUTS     = $(ECO_ODB) $(TIMING_INPUTS) flow/finish.tcl
FINAL_VARS       = $(TIMING_VARS) RCX_RULES SCAN_ENABLE_PORT FILL_CELLS ROUTE_THREADS
GDS_INPUTS       = $(FINAL_ODB) flow/gds.py
GDS_VARS         = KLAYOUT_TECH_FILE TECH_LEF SC_LEFS MACRO_LEFS GDS_FILES GDS_ALLOW_EMPTY

$(STAMPS_DIR)/synth.sha: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_VARS))
$(STAMPS_DIR)/floorplan.sha: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(FLOORPLAN_VARS))
$(STAMPS_DIR)/pdn.sha: $(FLOORPLAN_ODB) FORCE
	$(call stamp,$(PDN_INPUTS),$(PDN_VARS))
$(STAMPS_DIR)/place.sha: $(PDN_ODB) FORCE
	$(call stamp,$(PLACE_INPUTS),$(PLACE_VARS))
$(STAMPS_DIR)/cts.sha: $(PLACED_ODB) FORCE
	$(call stamp,$(CTS_INPUTS),$(CTS_VARS))
$(STAMPS_DIR)/grt.sha: $(CTS_ODB) FORCE
	$(call stamp,$(GRT_INPUTS),$(GRT_VARS))
$(STAMPS_DIR)/route.sha: $(GRT_ODB) FORCE
	$(call stamp,$(ROUTE_INPUTS),$(ROUTE_VARS))
$(STAMPS_DIR)/eco.sha: $(ROUTE_ODB) FORCE
	$(call stamp,$(ECO_INPUTS),$(ECO_VARS))
$(STAMPS_DIR)/final.sha: $(ECO_ODB) FORCE
	$(call stamp,$(FINAL_INPUTS),$(FINAL_VARS))
$(STAMPS_DIR)/gds.sha: $(FINAL_ODB) FORCE
	$(call stamp,$(GDS_INPUTS),$(GDS_VARS))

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

$(CTS_ODB): $(STAMPS_DIR)/cts.sha
	$(PNR_BACKEND) flow/cts.tcl 2>&1 | tee $(LOGS_DIR)/4_cts.log

$(GRT_ODB): $(STAMPS_DIR)/grt.sha
	$(PNR_BACKEND) flow/grt.tcl 2>&1 | tee $(LOGS_DIR)/5_1_grt.log

$(ROUTE_ODB): $(STAMPS_DIR)/route.sha
	$(PNR_BACKEND) flow/route.tcl 2>&1 | tee $(LOGS_DIR)/5_2_route.log

$(ECO_ODB): $(STAMPS_DIR)/eco.sha
	$(PNR_BACKEND) flow/eco.tcl 2>&1 | tee $(LOGS_DIR)/5_3_eco.log

$(FINAL_ODB): $(STAMPS_DIR)/final.sha
	$(PNR_BACKEND) flow/finish.tcl 2>&1 | tee $(LOGS_DIR)/6_final.log

$(FINAL_DEF): $(FINAL_ODB)

# The sign-off configuration names the synthesized netlist here.
$(SIGNOFF_NETLIST): $(SYNTH_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(FINAL_GDS): $(STAMPS_DIR)/gds.sha
	$(KLAYOUT_PYTHON) flow/gds.py --def $(FINAL_DEF) --tech $(KLAYOUT_TECH_FILE) \
	  --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --gds $(GDS_FILES) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --top $(DESIGN_NAME) --out $@ 2>&1 | tee $(LOGS_DIR)/6_gds.log

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The views are written from the database in VIEWS_SOURCE: release 1.0's
# final folder by default, the ECO's for release 1.1 (see eco.mk). The LEF
# comes with the slow corner's model. The mode files source the other
# constraint files, so the views depend on all of them.
VIEWS_SOURCE ?= $(FINAL_DIR)
VIEWS_LOGS   ?= $(LOGS_DIR)

$(VIEWS_DIR)/$(DESIGN_NAME).lef: $(VIEWS_DIR)/$(DESIGN_NAME)_slow.lib

$(VIEWS_DIR)/$(DESIGN_NAME)_slow.lib: VIEW_LIB_FILES = $(SLOW_LIB_FILES)
$(VIEWS_DIR)/$(DESIGN_NAME)_typical.lib: VIEW_LIB_FILES = $(TYPICAL_LIB_FILES)
$(VIEWS_DIR)/$(DESIGN_NAME)_fast.lib: VIEW_LIB_FILES = $(FAST_LIB_FILES)
$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(VIEWS_SOURCE)/$(DESIGN_NAME).odb $(SDC_SOURCES) flow/abstract.tcl
	@mkdir -p $(VIEWS_DIR) $(VIEWS_LOGS)
	FINAL_DIR=$(VIEWS_SOURCE) VIEW_CORNER=$* VIEW_LIB_FILES="$(VIEW_LIB_FILES)" \
	  $(PNR_BACKEND) flow/abstract.tcl 2>&1 | tee $(VIEWS_LOGS)/7_views_$*.log

$(VIEW_SDCS) &: $(VIEWS_SOURCE)/$(DESIGN_NAME).odb $(SDC_SOURCES) flow/constraints.tcl
	@mkdir -p $(VIEWS_DIR) $(VIEWS_LOGS)
	FINAL_DIR=$(VIEWS_SOURCE) $(PNR_BACKEND) flow/constraints.tcl 2>&1 | tee $(VIEWS_LOGS)/7_constraints.log

# Netlist, parasitics and GDS go out as the final stages wrote them. The
# kit has one set of extraction rules, so one SPEF serves every corner.
$(FINAL_DIR)/$(DESIGN_NAME).v $(FINAL_DIR)/$(DESIGN_NAME).spef: $(FINAL_ODB)

$(VIEW_COPIES): $(VIEWS_DIR)/%: $(VIEWS_SOURCE)/%
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(FINAL_PNG): $(FINAL_DEF) flow/picture.tcl
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$@ PICTURE_LAYERS=routed \
	  $(PICTURE) flow/picture.tcl 2>&1 | tee $(LOGS_DIR)/final_picture.log

$(PLACED_PNG): $(PLACED_DEF) flow/picture.tcl
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$@ PICTURE_LAYERS=placed \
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
