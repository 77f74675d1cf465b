# ============================================================================
# Makefile : build, test and sign-off targets of the slice
# ============================================================================

SHELL      := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD      ?= build
THREADS    ?= 4
CONFIG     := signoff/pcc_slice.toml
PYTHON     ?= python3

.PHONY: all ci bench model model-test flow-ci early floorplan-check signoff clean

all: flow-ci

# ----------------------------------------------------------------------------
# Tool bindings and flow stages
# ----------------------------------------------------------------------------
include tools/tools.mk
include tools/backend.mk
include flow/flow.mk

# ----------------------------------------------------------------------------
# Verification
# ----------------------------------------------------------------------------
bench:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/signoff/bench

model:
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model

model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF) -j $(THREADS) --out $(BUILD)/signoff/early

ci: model-test bench flow-ci equiv early floorplan-check

# The whole sign-off, both modes at every corner, on the layout that make
# rebuilds from the checkout. The project's own checks follow it, named in
# SIGNOFF_CHECKS, and run even where the command fails. It needs about 36 GB,
# so it runs alone.
SIGNOFF_JOBS   ?= 8
SIGNOFF_DIR    ?= $(BUILD)/signoff/full
SIGNOFF_CHECKS ?=

signoff: $(FINAL_GDS) $(FINAL_DEF) $(SIGNOFF_NETLIST) views final-picture
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR) || status=$$?; \
	$(if $(strip $(SIGNOFF_CHECKS)),$(MAKE) --no-print-directory -k $(SIGNOFF_CHECKS) || status=1;) \
	exit $$status

clean:
	rm -rf $(BUILD)/*
