# ============================================================================
# faults.mk : model cases against their fault patches
# ============================================================================

BUILD  ?= build
PYTHON ?= python3

include tools/faults_sim.mk

.PHONY: model-faults

# The design must pass every model case, and each patch must make its case
# fail, alone and in the bench's directed run.
model-faults:
	$(PYTHON) tests/model_faults/run_faults.py --simulator '$(FAULT_SIM)' --out $(abspath $(BUILD))/model_faults
	$(PYTHON) tests/model_faults/run_faults.py --run directed --simulator '$(FAULT_SIM)' \
	  --out $(abspath $(BUILD))/model_faults_directed
