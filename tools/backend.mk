# ============================================================================
# backend.mk : tool calls of the stages from clock tree on
# ============================================================================

# Stages from the clock tree on run on a fixed count of threads, so that
# routing repeats whatever THREADS the earlier stages got.
ROUTE_THREADS ?= 8
PNR_BACKEND    = $(PNR_EXE) -threads $(ROUTE_THREADS) -no_splash -no_init -exit

# Hooks of the flow's stages
export ROUTE_ECO_TCL = $(abspath tools/route_eco.tcl)

# laypnr's repair_design buffers ports under case analysis (scan_en) only
# with -case_ports.
export REPAIR_DESIGN_ARGS = -case_ports

# Repair of the paths of the functional ECO
export ECO1_REPAIR_TCL = $(abspath tools/eco_repair.tcl)
