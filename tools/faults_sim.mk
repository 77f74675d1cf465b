# ============================================================================
# faults_sim.mk : simulator command of the model-case fault runs
# ============================================================================

include tools/sim.mk

# The runs go one after another, each on two threads.
FAULT_SIM_THREADS ?= 2
FAULT_SIM         ?= $(FOUR_STATE_SIM) --threads $(FAULT_SIM_THREADS) --build-threads $(FAULT_SIM_THREADS)
