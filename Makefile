# ============================================================================
# Makefile : build, test and sign-off targets of the slice
# ============================================================================

SHELL      := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD      ?= build
THREADS    ?= 4
CONFIG     := signoff/pcc_slice.toml
PYTHON     ?= python3

.PHONY: all ci deps bench model model-test flow-ci early floorplan-check signoff clean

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

ci: model-test checks-test model-faults mutant-kills bench flow-ci equiv early floorplan-check floorplan-check-case

# The whole sign-off, both modes at every corner, on the layout that make
# rebuilds from the checkout. The project's own checks follow it, named in
# SIGNOFF_CHECKS, and run even where the command fails. It needs about 36 GB,
# so it runs alone.
SIGNOFF_JOBS   ?= 8
SIGNOFF_DIR    ?= $(BUILD)/signoff/full
SIGNOFF_CHECKS ?= own-checks
SIGNOFF_FLAGS  ?=

signoff: $(FINAL_GDS) $(FINAL_DEF) $(SIGNOFF_NETLIST) views final-picture
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR) || status=$$?; \
	$(if $(strip $(SIGNOFF_CHECKS)),$(MAKE) --no-print-directory -k $(SIGNOFF_CHECKS) || status=1;) \
	exit $$status

clean:
	rm -rf $(BUILD)/*

# ----------------------------------------------------------------------------
# Own checks on the routed layout
# ----------------------------------------------------------------------------
# What the sign-off command does not measure: scan shift, unknowns after
# reset, hold-buffer share, tree skew and insertion per domain, core-media
# arrival difference, SLVT share, TT timing and the FIFO-to-DRAM latency.
PARASITICS ?= $(SIGNOFF_DIR)/parasitics
MODE_SDCS   = --sdc func=constraints/func.sdc --sdc shift=constraints/shift.sdc
OWN_CHECKS  = check-scan check-xcheck check-hold check-hold-classes check-clock-tree check-cells check-tt check-latency check-views report-paths

.PHONY: checks-test own-checks $(OWN_CHECKS)

checks-test:
	$(PYTHON) -m unittest discover -s scripts -p 'test_*.py'

own-checks:
	$(MAKE) --no-print-directory -k $(OWN_CHECKS)

check-scan:
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(FINAL_DIR)/$(DESIGN_NAME).v

check-xcheck:
	$(PYTHON) scripts/xcheck_sim.py

check-hold:
	$(PYTHON) scripts/hold_share.py --def $(FINAL_DEF)

check-hold-classes:
	$(PYTHON) scripts/hold_classes.py --def $(FINAL_DEF) --netlist $(FINAL_DIR)/$(DESIGN_NAME).v $(MODE_SDCS) \
	  --clock-tree-built --spef FF=$(PARASITICS)/FF.spef

check-clock-tree:
	$(PYTHON) scripts/clock_tree.py --def $(FINAL_DEF) $(MODE_SDCS) --clock-tree-built \
	  --spef SS=$(PARASITICS)/SS.spef --spef TT=$(PARASITICS)/TT.spef --spef FF=$(PARASITICS)/FF.spef

check-cells:
	$(PYTHON) scripts/cell_mix.py --def $(FINAL_DEF) --floorplan-def $(FLOORPLAN_DEF)

check-tt:
	$(PYTHON) scripts/tt_timing.py --def $(FINAL_DEF) $(MODE_SDCS) --clock-tree-built --spef TT=$(PARASITICS)/TT.spef

check-latency:
	$(PYTHON) scripts/fifo_latency.py

# Worst setup and hold path of each mode and corner, from the sign-off
# command's own reports
report-paths:
	$(PYTHON) scripts/path_excerpt.py --timing $(SIGNOFF_DIR)/timing

# Hand-off views read back in fresh timing sessions
check-views:
	$(PYTHON) scripts/view_load.py --views $(VIEWS_DIR)
