# ============================================================================
# mutants.mk : hand-made mutants that test=mutant_cases must kill
# ============================================================================

.PHONY: mutant-kills repair-mutant-kills

# Each patch in tests/mutants is applied to a copy of rtl/. The target fails
# unless every patched run fails and the unpatched run passes, alone and in
# the bench's directed run.
mutant-kills:
	$(PYTHON) tests/mutants/run_mutants.py --out $(abspath $(BUILD))/mutant_kills
	$(PYTHON) tests/mutants/run_mutants.py --test directed --plusarg +media_phase=1 \
	  --out $(abspath $(BUILD))/mutant_kills_directed

# The same patches on release 1.6's patched copy of the RTL and the bench,
# where patch finds the changed lines by their context.
repair-mutant-kills: repair-tree
	$(PYTHON) tests/mutants/run_mutants.py --design $(REPAIR_TREE)/design.json \
	  --out $(abspath $(BUILD))/repair_mutant_kills
	$(PYTHON) tests/mutants/run_mutants.py --design $(REPAIR_TREE)/design.json --test directed \
	  --plusarg +media_phase=1 --out $(abspath $(BUILD))/repair_mutant_kills_directed
