# ============================================================================
# grade.mk : release 1.2, the 1 GHz speed grade
# ============================================================================
# The grade is release 1.1's function at clk_core 1 GHz and clk_media
# 500 MHz, in the same outline and pin order. Its sources are release 1.1's
# patched copy with the grade's own RTL patches applied after the ECO's.
# The flow stages are release 1.0's, run in a build folder of their own on
# the grade's copy and constraints, with the settings below.

GRADE_BUILD   ?= $(BUILD)/grade
GRADE_DIR     := $(abspath $(GRADE_BUILD))
GRADE_TREE    := $(GRADE_BUILD)/tree
GRADE_CONFIG  := signoff/pcc_slice_1ghz.toml
GRADE_SDC     := constraints/func_1ghz.sdc
GRADE_PERIODS := clk_core=1.0 clk_media=2.0

# The grade's RTL patches, in the order they apply, each after the one
# before it. grade/README.rst gives the run and path class behind each.
GRADE_RTL_PATCHES ?= grade/wb_drain_tag_search.patch
GRADE_PATCHES  = $(ECO1_PATCHES) $(GRADE_RTL_PATCHES)

# Flow settings of the grade that differ from release 1.0's (flow/config.mk).
# The core is release 1.1's, 723 rows of 5,075 sites (274.05 x 195.21 um),
# whatever the grade's cell area. The routed repair moves each lockup latch
# more than 20 um from its leaf buffer beside it: in run R24 one latch
# 147 um from its leaf had a 95.6 ps clock edge at TT, over the 60 ps limit.
GRADE_SETTINGS ?= CORE_ROWS=723 CORE_SITES=5075 ECO_LOCKUP_TO_LEAF_UM=20

GRADE_FLOW_DIR := $(GRADE_DIR)/flow
GRADE_FINAL    := $(GRADE_FLOW_DIR)/final
GRADE_DEF      := $(GRADE_FINAL)/$(DESIGN_NAME).def
GRADE_GDS      := $(GRADE_FINAL)/$(DESIGN_NAME).gds
GRADE_VIEWS    := $(GRADE_FLOW_DIR)/views
GRADE_SIGNOFF_NETLIST := $(GRADE_FLOW_DIR)/synth/$(DESIGN_NAME).v

# Every stage of flow.mk, run on the grade's copy
GRADE_FLOW_ARGS = FLOW_BUILD=$(GRADE_BUILD)/flow DESIGN_JSON=$(GRADE_TREE)/design.json \
                  SDC_FILE=$(GRADE_SDC) $(GRADE_SETTINGS)
GRADE_STAGES    = synth floorplan pdn place picture congestion cts grt route eco final gds final-picture \
                  view-files flow-ci floorplan-check equiv synth-equiv

.PHONY: grade-tree grade grade-bench $(addprefix grade-,$(GRADE_STAGES))

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------
grade-tree:
	$(PYTHON) eco/tree.py --out $(GRADE_TREE) --patch $(GRADE_PATCHES) $(addprefix --period ,$(GRADE_PERIODS))

$(GRADE_TREE)/design.json: grade-tree

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------
$(addprefix grade-,$(GRADE_STAGES)): grade-%: grade-tree
	$(MAKE) --no-print-directory $(GRADE_FLOW_ARGS) $*

grade: grade-final grade-gds

# ----------------------------------------------------------------------------
# Checks in CI
# ----------------------------------------------------------------------------
# The grade's lock, design and testbench on its copy, which need no layout
grade-bench: grade-tree
	signoff run $(GRADE_CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/grade_bench
