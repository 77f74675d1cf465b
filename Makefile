# ============================================================================
# Makefile : build, test and sign-off targets of the slice
# ============================================================================

SHELL      := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD      ?= build
THREADS    ?= 4
CONFIG     := signoff/pcc_slice.toml
PYTHON     ?= python3

.PHONY: all ci deps bench model model-test flow-ci early floorplan-check signoff signoff-releases signoff-1.0 signoff-1.1 \
        signoff-1.2 signoff-1.3 signoff-1.3-850 signoff-1.4 signoff-1.4-850 signoff-1.5 signoff-1.5-850 signoff-1.6 \
        signoff-1.6-850 releases views \
        views-1.0 clean

all: flow-ci

# ----------------------------------------------------------------------------
# Tool bindings and flow stages
# ----------------------------------------------------------------------------
include tools/tools.mk
include tools/backend.mk
include flow/flow.mk
include tests/faults.mk
include tests/mutants.mk
include flow/eco.mk
include flow/grade.mk
include flow/eco2.mk
include flow/spares.mk
include flow/eco3.mk
include tests/eco3_bench.mk
include flow/repair.mk
include flow/shift_gated.mk
include tests/evict_table.mk
include tests/status_cycles.mk
include tests/proofs.mk

# ----------------------------------------------------------------------------
# Verification
# ----------------------------------------------------------------------------
bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/bench

# The Murphi models need rumur, from Debian's packages.
deps:
	command -v rumur >/dev/null || (apt-get update -qq && apt-get install -y -qq rumur)

model: deps
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model

model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF) -j $(THREADS) --out $(BUILD)/signoff/early

ci: model-test repair-model-test checks-test model-faults mutant-kills repair-mutant-kills bench repair-bench repair-flow-ci repair-equiv \
    repair-early repair-floorplan-check floorplan-check-case

# The sign-off of release 1.6, both modes at every corner: its one layout
# against the 1 GHz limits and against the 850 MHz limits. make rebuilds
# what it stands on from the checkout: release 1.6's patched copy, its own
# layout, and release 1.4's layout, whose DEF the frozen check reads. The
# earlier releases' sign-off is signoff-releases, and their layouts alone
# are releases. The project's own checks follow each sign-off, named
# in the *_CHECKS variables, and run even where the command fails. A run
# needs about 36 GB, so they go one after the other and nothing else runs
# beside.
SIGNOFF_JOBS        ?= 8
SIGNOFF_DIR         ?= $(BUILD)/signoff/full
ECO1_SIGNOFF_DIR    ?= $(BUILD)/signoff/eco1
SIGNOFF_CHECKS      ?= own-checks
ECO1_SIGNOFF_CHECKS ?= own-checks-eco1
SIGNOFF_FLAGS       ?=
ECO1_SIGNOFF_FLAGS  ?= $(SIGNOFF_FLAGS)
GRADE_SIGNOFF_DIR   ?= $(BUILD)/signoff/grade
GRADE_SIGNOFF_CHECKS ?= own-checks-grade
GRADE_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

ECO2_SIGNOFF_DIR     ?= $(BUILD)/signoff/eco2
ECO2_850_SIGNOFF_DIR ?= $(BUILD)/signoff/eco2_850
ECO2_SIGNOFF_CHECKS  ?= own-checks-eco2
ECO2_850_SIGNOFF_CHECKS ?= own-checks-eco2-850
ECO2_SIGNOFF_FLAGS   ?= $(SIGNOFF_FLAGS)
ECO2_850_SIGNOFF_FLAGS ?= $(ECO2_SIGNOFF_FLAGS)

SPARES_SIGNOFF_CHECKS     ?= own-checks-spares
SPARES_850_SIGNOFF_CHECKS ?= own-checks-spares-850
SPARES_SIGNOFF_FLAGS      ?= $(SIGNOFF_FLAGS)
SPARES_850_SIGNOFF_FLAGS  ?= $(SPARES_SIGNOFF_FLAGS)
ECO3_SIGNOFF_CHECKS       ?= own-checks-eco3
ECO3_850_SIGNOFF_CHECKS   ?= own-checks-eco3-850
ECO3_SIGNOFF_FLAGS        ?= $(SIGNOFF_FLAGS)
ECO3_850_SIGNOFF_FLAGS    ?= $(ECO3_SIGNOFF_FLAGS)
REPAIR_SIGNOFF_CHECKS     ?= own-checks-repair
REPAIR_850_SIGNOFF_CHECKS ?= own-checks-repair-850
REPAIR_SIGNOFF_FLAGS      ?= $(SIGNOFF_FLAGS)
REPAIR_850_SIGNOFF_FLAGS  ?= $(REPAIR_SIGNOFF_FLAGS)

signoff: signoff-1.6 signoff-1.6-850

signoff-releases: signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3 signoff-1.3-850 signoff-1.4 signoff-1.4-850

# The layouts of releases 1.0 to 1.4 without their sign-off, for the
# release run's comparison with the last one that signed them off.
# Release 1.5's metal-only ECO, which release 1.6 does not build on, runs
# at its release commit (README, section 3).
releases: $(FINAL_DEF) $(FINAL_GDS) $(ECO1_DEF) $(ECO1_GDS) grade $(ECO2_DEF) $(ECO2_GDS) spares

signoff-1.0: $(FINAL_GDS) $(FINAL_DEF) $(SIGNOFF_NETLIST) views-1.0 final-picture
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR) || status=$$?; \
	$(if $(strip $(SIGNOFF_CHECKS)),$(MAKE) --no-print-directory -k $(SIGNOFF_CHECKS) || status=1;) \
	exit $$status

signoff-1.1: eco-tree $(ECO1_GDS) $(ECO1_DEF) $(ECO1_SIGNOFF_NETLIST) views eco-picture
	status=0; \
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) $(ECO1_SIGNOFF_FLAGS) --out $(ECO1_SIGNOFF_DIR) || status=$$?; \
	$(if $(strip $(ECO1_SIGNOFF_CHECKS)),$(MAKE) --no-print-directory -k $(ECO1_SIGNOFF_CHECKS) || status=1;) \
	exit $$status

# Release 1.2 starts from release 1.1's DEF for its frozen check
signoff-1.2: grade-tree grade grade-view-files grade-final-picture $(ECO1_DEF)
	status=0; \
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) $(GRADE_SIGNOFF_FLAGS) --out $(GRADE_SIGNOFF_DIR) || status=$$?; \
	$(if $(strip $(GRADE_SIGNOFF_CHECKS)),$(MAKE) --no-print-directory -k $(GRADE_SIGNOFF_CHECKS) || status=1;) \
	exit $$status

# Release 1.3 stands on the databases of releases 1.0 to 1.2; the 850 MHz
# sign-off reads the same layout after the 1 GHz one
signoff-1.3: $(FINAL_GDS) $(ECO1_GDS) grade grade-gds eco2-tree $(ECO2_GDS) $(ECO2_DEF) $(ECO2_SIGNOFF_NETLIST) \
             eco2-views eco2-picture
	status=0; \
	signoff run $(ECO2_CONFIG) -j $(SIGNOFF_JOBS) $(ECO2_SIGNOFF_FLAGS) --out $(ECO2_SIGNOFF_DIR) || status=$$?; \
	$(if $(strip $(ECO2_SIGNOFF_CHECKS)),$(MAKE) --no-print-directory -k $(ECO2_SIGNOFF_CHECKS) || status=1;) \
	exit $$status

signoff-1.3-850: signoff-1.3
	status=0; \
	signoff run $(ECO2_850_CONFIG) -j $(SIGNOFF_JOBS) $(ECO2_850_SIGNOFF_FLAGS) --out $(ECO2_850_SIGNOFF_DIR) || status=$$?; \
	$(if $(strip $(ECO2_850_SIGNOFF_CHECKS)),$(MAKE) --no-print-directory -k $(ECO2_850_SIGNOFF_CHECKS) || status=1;) \
	exit $$status

# Release 1.4 reads release 1.3's DEF for its frozen check
signoff-1.4: eco2-tree $(ECO2_DEF) spares spares-views spares-islands-picture
	status=0; \
	signoff run $(SPARES_CONFIG) -j $(SIGNOFF_JOBS) $(SPARES_SIGNOFF_FLAGS) --out $(SPARES_SIGNOFF_DIR) || status=$$?; \
	$(if $(strip $(SPARES_SIGNOFF_CHECKS)),$(MAKE) --no-print-directory -k $(SPARES_SIGNOFF_CHECKS) || status=1;) \
	exit $$status

signoff-1.4-850: signoff-1.4
	status=0; \
	signoff run $(SPARES_850_CONFIG) -j $(SIGNOFF_JOBS) $(SPARES_850_SIGNOFF_FLAGS) --out $(SPARES_850_SIGNOFF_DIR) || status=$$?; \
	$(if $(strip $(SPARES_850_SIGNOFF_CHECKS)),$(MAKE) --no-print-directory -k $(SPARES_850_SIGNOFF_CHECKS) || status=1;) \
	exit $$status

# Release 1.5 is release 1.4's database changed in metal only; the
# 850 MHz sign-off reads the same layout after the 1 GHz one
signoff-1.5: spares eco3-tree eco3-synth eco3 eco3-gds eco3-views eco3-picture
	status=0; \
	signoff run $(ECO3_CONFIG) -j $(SIGNOFF_JOBS) $(ECO3_SIGNOFF_FLAGS) --out $(ECO3_SIGNOFF_DIR) || status=$$?; \
	$(if $(strip $(ECO3_SIGNOFF_CHECKS)),$(MAKE) --no-print-directory -k $(ECO3_SIGNOFF_CHECKS) || status=1;) \
	exit $$status

signoff-1.5-850: signoff-1.5
	status=0; \
	signoff run $(ECO3_850_CONFIG) -j $(SIGNOFF_JOBS) $(ECO3_850_SIGNOFF_FLAGS) --out $(ECO3_850_SIGNOFF_DIR) || status=$$?; \
	$(if $(strip $(ECO3_850_SIGNOFF_CHECKS)),$(MAKE) --no-print-directory -k $(ECO3_850_SIGNOFF_CHECKS) || status=1;) \
	exit $$status

# Release 1.6 is laid out anew; its frozen check reads release 1.4's DEF.
# The 850 MHz sign-off reads the same layout after the 1 GHz one.
signoff-1.6: repair-tree spares repair repair-views repair-islands-picture
	status=0; \
	signoff run $(REPAIR_CONFIG) -j $(SIGNOFF_JOBS) $(REPAIR_SIGNOFF_FLAGS) --out $(REPAIR_SIGNOFF_DIR) || status=$$?; \
	$(if $(strip $(REPAIR_SIGNOFF_CHECKS)),$(MAKE) --no-print-directory -k $(REPAIR_SIGNOFF_CHECKS) || status=1;) \
	exit $$status

signoff-1.6-850: signoff-1.6
	status=0; \
	signoff run $(REPAIR_850_CONFIG) -j $(SIGNOFF_JOBS) $(REPAIR_850_SIGNOFF_FLAGS) --out $(REPAIR_850_SIGNOFF_DIR) || status=$$?; \
	$(if $(strip $(REPAIR_850_SIGNOFF_CHECKS)),$(MAKE) --no-print-directory -k $(REPAIR_850_SIGNOFF_CHECKS) || status=1;) \
	exit $$status

# Hand-off views: release 1.1's from the ECO database, release 1.0's from
# its own, release 1.2's from the grade's (grade-view-files)
views: $(ECO1_ODB) $(ECO1_GDS)
	$(MAKE) --no-print-directory view-files VIEWS_DIR=$(ECO1_VIEWS) VIEWS_SOURCE=$(ECO1_FINAL) VIEWS_LOGS=$(ECO1_LOGS)

views-1.0: $(FINAL_ODB) $(FINAL_GDS)
	$(MAKE) --no-print-directory view-files

# ----------------------------------------------------------------------------
# Own checks on the routed layout
# ----------------------------------------------------------------------------
# What the sign-off command does not measure: scan shift, unknowns after
# reset, hold-buffer share, tree skew and insertion per domain, core-media
# arrival difference, SLVT share, TT timing and the FIFO-to-DRAM latency.
PARASITICS    ?= $(SIGNOFF_DIR)/parasitics
MODE_SDCS      = --sdc func=constraints/func.sdc --sdc shift=constraints/shift.sdc
OWN_CHECKS     = check-scan check-xcheck check-hold check-hold-classes check-clock-tree check-cells check-tt check-latency check-views report-paths

# The layout, design and views under check: release 1.0's by default
CHECK_DEF     ?= $(FINAL_DEF)
CHECK_NETLIST ?= $(FINAL_DIR)/$(DESIGN_NAME).v
CHECK_DESIGN  ?= design.json
CHECK_VIEWS   ?= $(VIEWS_DIR)
export CHECKS_BUILD ?= $(abspath $(BUILD))/checks

.PHONY: checks-test own-checks own-checks-eco1 own-checks-grade own-checks-eco2 own-checks-eco2-850 $(OWN_CHECKS)

checks-test:
	$(PYTHON) -m unittest discover -s scripts -p 'test_*.py'

own-checks:
	$(MAKE) --no-print-directory -k $(OWN_CHECKS)

own-checks-eco1:
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) CHECK_DEF=$(ECO1_DEF) CHECK_NETLIST=$(ECO1_FINAL)/$(DESIGN_NAME).v \
	  CHECK_DESIGN=$(ECO1_TREE)/design.json CHECK_VIEWS=$(ECO1_VIEWS) SIGNOFF_DIR=$(ECO1_SIGNOFF_DIR) \
	  CHECKS_BUILD=$(ECO1_DIR)/checks

# The grade's layout, with its flow folder, constraints and clock period
own-checks-grade:
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) $(GRADE_FLOW_ARGS) CHECK_DEF=$(GRADE_DEF) \
	  CHECK_NETLIST=$(GRADE_FINAL)/$(DESIGN_NAME).v CHECK_DESIGN=$(GRADE_TREE)/design.json CHECK_VIEWS=$(GRADE_VIEWS) \
	  SIGNOFF_DIR=$(GRADE_SIGNOFF_DIR) CHECKS_BUILD=$(GRADE_DIR)/checks \
	  MODE_SDCS='--sdc func=$(GRADE_SDC) --sdc shift=constraints/shift.sdc' XCHECK_ARGS='--core-period-ns 1.0'

# Release 1.3's layout at each grade: its periods, constraints, views and
# the parasitics of that grade's sign-off. The floorplan is the grade's.
own-checks-eco2:
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) $(GRADE_FLOW_ARGS) CHECK_DEF=$(ECO2_DEF) \
	  CHECK_NETLIST=$(ECO2_FINAL)/$(DESIGN_NAME).v CHECK_DESIGN=$(ECO2_TREE)/design.json CHECK_VIEWS=$(ECO2_VIEWS) \
	  SIGNOFF_DIR=$(ECO2_SIGNOFF_DIR) CHECKS_BUILD=$(ECO2_DIR)/checks SCAN_LENGTHS=$(ECO2_SCAN_LENGTHS) \
	  MODE_SDCS='--sdc func=$(GRADE_SDC) --sdc shift=constraints/shift.sdc' XCHECK_ARGS='--core-period-ns 1.0'

own-checks-eco2-850:
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) $(GRADE_FLOW_ARGS) CHECK_DEF=$(ECO2_DEF) \
	  CHECK_NETLIST=$(ECO2_FINAL)/$(DESIGN_NAME).v CHECK_DESIGN=$(ECO2_TREE_850)/design.json \
	  CHECK_VIEWS=$(ECO2_VIEWS_850) SIGNOFF_DIR=$(ECO2_850_SIGNOFF_DIR) CHECKS_BUILD=$(ECO2_DIR)/checks_850 \
	  SCAN_LENGTHS=$(ECO2_SCAN_LENGTHS) \
	  MODE_SDCS='--sdc func=constraints/func.sdc --sdc shift=constraints/shift.sdc'

check-scan:
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(CHECK_NETLIST) $(if $(SCAN_LENGTHS),--lengths $(SCAN_LENGTHS))

check-xcheck:
	$(PYTHON) scripts/xcheck_sim.py --design $(CHECK_DESIGN) $(XCHECK_ARGS)

check-hold:
	$(PYTHON) scripts/hold_share.py --def $(CHECK_DEF)

check-hold-classes:
	$(PYTHON) scripts/hold_classes.py --def $(CHECK_DEF) --netlist $(CHECK_NETLIST) $(MODE_SDCS) \
	  --clock-tree-built --spef FF=$(PARASITICS)/FF.spef

check-clock-tree:
	$(PYTHON) scripts/clock_tree.py --def $(CHECK_DEF) $(MODE_SDCS) --clock-tree-built \
	  --spef SS=$(PARASITICS)/SS.spef --spef TT=$(PARASITICS)/TT.spef --spef FF=$(PARASITICS)/FF.spef

check-cells:
	$(PYTHON) scripts/cell_mix.py --def $(CHECK_DEF) --floorplan-def $(FLOORPLAN_DEF)

check-tt:
	$(PYTHON) scripts/tt_timing.py --def $(CHECK_DEF) $(MODE_SDCS) --clock-tree-built --spef TT=$(PARASITICS)/TT.spef

check-latency:
	$(PYTHON) scripts/fifo_latency.py --design $(CHECK_DESIGN)

# Worst setup and hold path of each mode and corner, from the sign-off
# command's own reports
report-paths:
	$(PYTHON) scripts/path_excerpt.py --timing $(SIGNOFF_DIR)/timing

# Hand-off views read back in fresh timing sessions
check-views:
	$(PYTHON) scripts/view_load.py --views $(CHECK_VIEWS)
