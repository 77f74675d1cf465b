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

clean:
	rm -rf $(BUILD)/*
