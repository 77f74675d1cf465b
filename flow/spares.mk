# ============================================================================
# spares.mk : release 1.4, release 1.3 laid out anew with spare cells
# ============================================================================
# Release 1.4 is release 1.3's function, laid out anew from synthesis at
# 1 GHz in release 1.1's frame, with islands of spare cells made by a stage
# of their own after scan stitching and before the clock trees. Its sources
# are release 1.3's patched copy, unchanged. The flow stages are the
# grade's, run in a build folder of their own with the settings below. One
# layout is signed off twice: against the 1 GHz limits and against the
# 850 MHz limits, as release 1.3 is.

SPARES_BUILD   ?= $(BUILD)/spares
SPARES_DIR     := $(abspath $(SPARES_BUILD))
SPARES_CONFIG     := signoff/pcc_slice_spares.toml
SPARES_850_CONFIG := signoff/pcc_slice_spares_850.toml

# Release 1.3's patched copies (eco2.mk), at 1 GHz and at 850 MHz
SPARES_TREE     := $(ECO2_TREE)
SPARES_TREE_850 := $(ECO2_TREE_850)

# The grade's settings, and the spare stage
SPARES_SETTINGS ?= $(GRADE_SETTINGS) SPARE_STAGE=1

SPARES_FLOW_DIR := $(SPARES_DIR)/flow
SPARES_FINAL    := $(SPARES_FLOW_DIR)/final
SPARES_RESULTS  := $(SPARES_FLOW_DIR)/results
SPARES_REPORTS  := $(SPARES_FLOW_DIR)/reports
SPARES_ODB      := $(SPARES_FINAL)/$(DESIGN_NAME).odb
SPARES_DEF      := $(SPARES_FINAL)/$(DESIGN_NAME).def
SPARES_GDS      := $(SPARES_FINAL)/$(DESIGN_NAME).gds
SPARES_SIGNOFF_NETLIST := $(SPARES_FLOW_DIR)/synth/$(DESIGN_NAME).v

# Every stage of flow.mk, run on release 1.3's copy
SPARES_FLOW_ARGS = FLOW_BUILD=$(SPARES_BUILD)/flow DESIGN_JSON=$(SPARES_TREE)/design.json \
                   SDC_FILE=$(GRADE_SDC) $(SPARES_SETTINGS)
SPARES_STAGES    = synth floorplan pdn place picture congestion cts grt route eco final gds final-picture \
                   view-files flow-ci equiv synth-equiv

.PHONY: spares $(addprefix spares-,$(SPARES_STAGES))

$(addprefix spares-,$(SPARES_STAGES)): spares-%: eco2-tree
	$(MAKE) --no-print-directory $(SPARES_FLOW_ARGS) $*

spares: spares-final spares-gds

# ----------------------------------------------------------------------------
# Checks in CI
# ----------------------------------------------------------------------------
# The placed layout of release 1.4, with its islands, before any tree:
# constraints and taps by the sign-off command's early run, and the
# islands by the floorplan check and the spare check.
SPARES_PLACED_DEF := $(SPARES_RESULTS)/3_place.def

spares-early: spares-place
	signoff run $(SPARES_CONFIG) --early $(SPARES_PLACED_DEF) -j $(THREADS) --out $(BUILD)/signoff/spares_early

spares-floorplan-check: spares-place
	$(MAKE) --no-print-directory $(SPARES_FLOW_ARGS) floorplan-check
	$(MAKE) --no-print-directory check-spares CHECK_DEF=$(SPARES_PLACED_DEF)

# ----------------------------------------------------------------------------
# Views, spare map and picture
# ----------------------------------------------------------------------------
# One layout, so one GDS, netlist, SPEF and LEF; Liberty and SDC are
# written at each grade from that grade's constraints.
SPARES_VIEWS     := $(SPARES_FLOW_DIR)/views
SPARES_VIEWS_850 := $(SPARES_FLOW_DIR)/views_850
SPARES_MAP       := $(SPARES_VIEWS)/$(DESIGN_NAME)_spares.csv
SPARES_PNG       := $(SPARES_FINAL)/$(DESIGN_NAME)_spares.png

.PHONY: spares-views spares-map spares-islands-picture

spares-views: spares spares-map
	$(MAKE) --no-print-directory $(SPARES_FLOW_ARGS) view-files
	$(MAKE) --no-print-directory $(SPARES_FLOW_ARGS) view-files VIEWS_DIR=$(SPARES_VIEWS_850) \
	  VIEWS_LOGS=$(SPARES_FLOW_DIR)/logs/views_850 SDC_FILE=constraints/func.sdc
	cp $(SPARES_MAP) $(SPARES_VIEWS_850)/

$(SPARES_MAP): $(SPARES_ODB) flow/spare_map.tcl
	@mkdir -p $(@D)
	SPARE_MAP_ODB=$(SPARES_ODB) SPARE_MAP=$@ $(PNR) flow/spare_map.tcl 2>&1 | tee $(SPARES_FLOW_DIR)/logs/7_spare_map.log

spares-map: spares
	$(MAKE) --no-print-directory $(SPARES_MAP)

# The islands are marked over the routed GDS, from the DEF's components
$(SPARES_PNG): $(SPARES_DEF) $(SPARES_GDS) flow/picture_spares.py
	$(KLAYOUT_PYTHON) flow/picture_spares.py --def $(SPARES_DEF) --gds $(SPARES_GDS) \
	  --tech $(KLAYOUT_TECH_FILE) --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) \
	  --title '$(DESIGN_NAME) release 1.4' --out $@ 2>&1 | tee $(SPARES_FLOW_DIR)/logs/final_picture_spares.log

spares-islands-picture: spares
	$(MAKE) --no-print-directory $(SPARES_PNG)

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# The specification's floorplan section gives the island count, the size
# of an island and the reach.
SPARE_ISLANDS      ?= 61
SPARE_ISLAND_WIDTH ?= 3.564
SPARE_REACH        ?= 30

.PHONY: check-spares own-checks-spares own-checks-spares-850

check-spares:
	$(PYTHON) scripts/spare_check.py --def $(CHECK_DEF) --mix '$(SPARE_MIX)' --islands $(SPARE_ISLANDS) \
	  --island-width-um $(SPARE_ISLAND_WIDTH) --reach-um $(SPARE_REACH) --pitch-um $(SPARE_PITCH) \
	  $(if $(CHECK_SPARE_MAP),--map $(CHECK_SPARE_MAP)) $(if $(strip $(CHECK_SPARE_USED)),--used $(CHECK_SPARE_USED)) \
	  $(if $(CHECK_SPARE_BASE),--base-def $(CHECK_SPARE_BASE))

# Release 1.4's layout at each grade, with that grade's periods,
# constraints, views and parasitics
SPARES_SIGNOFF_DIR     ?= $(BUILD)/signoff/spares
SPARES_850_SIGNOFF_DIR ?= $(BUILD)/signoff/spares_850
SPARES_SCAN_LENGTHS    := $(SPARES_REPORTS)/scan_chains.txt
SPARES_CHECK_ARGS       = $(SPARES_FLOW_ARGS) CHECK_DEF=$(SPARES_DEF) CHECK_NETLIST=$(SPARES_FINAL)/$(DESIGN_NAME).v \
                          SCAN_LENGTHS=$(SPARES_SCAN_LENGTHS) CHECK_SPARE_MAP=$(SPARES_MAP)

own-checks-spares:
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) check-spares $(SPARES_CHECK_ARGS) \
	  CHECK_DESIGN=$(SPARES_TREE)/design.json CHECK_VIEWS=$(SPARES_VIEWS) SIGNOFF_DIR=$(SPARES_SIGNOFF_DIR) \
	  CHECKS_BUILD=$(SPARES_DIR)/checks \
	  MODE_SDCS='--sdc func=$(GRADE_SDC) --sdc shift=constraints/shift.sdc' XCHECK_ARGS='--core-period-ns 1.0'

own-checks-spares-850:
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) check-spares $(SPARES_CHECK_ARGS) \
	  CHECK_DESIGN=$(SPARES_TREE_850)/design.json CHECK_VIEWS=$(SPARES_VIEWS_850) \
	  SIGNOFF_DIR=$(SPARES_850_SIGNOFF_DIR) CHECKS_BUILD=$(SPARES_DIR)/checks_850 \
	  MODE_SDCS='--sdc func=constraints/func.sdc --sdc shift=constraints/shift.sdc'
