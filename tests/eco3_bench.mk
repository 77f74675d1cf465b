# ============================================================================
# eco3_bench.mk : release 1.5's testbench and model runs
# ============================================================================
# Included after flow/eco3.mk, whose copies and configurations it uses. The
# configurations read build/eco3/$tree/design.json, so every copy below
# stands in build/eco3.

.PHONY: eco3-bench eco3-bench-850 eco3-bench-on-1.4 eco3-bench-on-1.4-850 eco3-r27 eco3-clear-relog \
        eco3-model-test

# ----------------------------------------------------------------------------
# Release 1.5's bench at each grade
# ----------------------------------------------------------------------------
eco3-bench: eco3-tree
	signoff run $(ECO3_CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/eco3_bench

eco3-bench-850: eco3-tree
	signoff run $(ECO3_850_CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/eco3_bench_850

# ----------------------------------------------------------------------------
# Release 1.5's bench on release 1.4's RTL
# ----------------------------------------------------------------------------
# Both are expected to fail: the R25 count in test=ecc, the R26 ready checks
# in test=apb at both grades and the R26 count at 850 MHz, and the ID.
ECO3_ON_1_4_PATCHES = $(ECO2_ALL_PATCHES) eco3/model.patch eco3/tb.patch

eco3-bench-on-1.4:
	$(PYTHON) eco/tree.py --out $(ECO3_BUILD)/tree_on_1_4 --patch $(ECO3_ON_1_4_PATCHES) \
	  $(addprefix --period ,$(GRADE_PERIODS))
	signoff run $(ECO3_CONFIG) -D tree=tree_on_1_4 --only design,bench -j $(THREADS) \
	  --out $(BUILD)/signoff/eco3_on_1_4

eco3-bench-on-1.4-850:
	$(PYTHON) eco/tree.py --out $(ECO3_BUILD)/tree_on_1_4_850 --patch $(ECO3_ON_1_4_PATCHES)
	signoff run $(ECO3_850_CONFIG) -D tree=tree_on_1_4_850 --only design,bench -j $(THREADS) \
	  --out $(BUILD)/signoff/eco3_on_1_4_850

# ----------------------------------------------------------------------------
# Known misses of release 1.5, outside the sign-off runs
# ----------------------------------------------------------------------------
# Each runs one directed case of release 1.5's bench on a copy of its own,
# and is expected to fail until a base-layer revision fixes the fault:
# r27_writeback (a corrected entry not written back when the slot writes
# another way) and clear_relog (a cleared poison register logged again).
# $(1) copy, $(2) run
define eco3_directed
	$(PYTHON) eco/tree.py --out $(ECO3_BUILD)/$(1) --patch $(ECO3_ALL_PATCHES) $(addprefix --period ,$(GRADE_PERIODS))
	$(PYTHON) -c 'import json, sys; path = sys.argv[1]; design = json.load(open(path)); \
	  design["bench"]["plusargs"] = [sys.argv[2]]; json.dump(design, open(path, "w"), indent=2)' \
	  $(ECO3_BUILD)/$(1)/design.json '$(2)'
	signoff run $(ECO3_CONFIG) -D tree=$(1) --only bench -j $(THREADS) --out $(BUILD)/signoff/eco3_$(1)
endef

eco3-r27:
	$(call eco3_directed,r27,+test=r27_writeback)

eco3-clear-relog:
	$(call eco3_directed,clear_relog,+test=clear_relog)

# ----------------------------------------------------------------------------
# Reference model tests on the patched copy
# ----------------------------------------------------------------------------
eco3-model-test: eco3-tree
	PCC_CASES=$(abspath tests/cases) $(PYTHON) -m unittest discover -s $(ECO3_TREE)/model -p 'test_*.py'
