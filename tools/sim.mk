# ============================================================================
# sim.mk : simulator command of the project checks
# ============================================================================

# Four-state run of a file list: compiles and runs at once, and exits 1 on
# $error. scripts/xcheck_sim.py reads FOUR_STATE_SIM from here unless the
# environment sets it.
SIM_EXE        ?= poppy
FOUR_STATE_SIM ?= $(SIM_EXE) sim
export FOUR_STATE_SIM
