# ============================================================================
# mutants.mk : hand-made mutants that test=mutant_cases must kill
# ============================================================================

.PHONY: mutant-kills

# Each patch in tests/mutants is applied to a copy of rtl/. The target fails
# unless every patched run fails and the unpatched run passes, alone and in
# the bench's directed run.
mutant-kills:
	$(PYTHON) tests/mutants/run_mutants.py --out $(abspath $(BUILD))/mutant_kills
	$(PYTHON) tests/mutants/run_mutants.py --test directed --plusarg +media_phase=1 \
	  --out $(abspath $(BUILD))/mutant_kills_directed
