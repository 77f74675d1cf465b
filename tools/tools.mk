# ============================================================================
# tools.mk : how each flow stage calls its tool
# ============================================================================

SYNTH_EXE   ?= gatesyn
PNR_EXE     ?= laypnr
EQUIV_EXE   ?= eqcheck
PICTURE_EXE ?= openroad

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Thread counts are fixed so that runs repeat. Synthesis gives the same
# netlist at any count; placement follows its seed.
SYNTH       = $(SYNTH_EXE) tools/synth.tcl
PNR         = $(PNR_EXE) -threads $(THREADS) -no_splash -no_init -exit
PICTURE     = QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -no_splash -no_init -exit
EQUIV       = $(EQUIV_EXE) --config

# Versions for the run records
TOOL_VERSIONS = $(SYNTH_EXE) --version; $(PNR_EXE) --version; $(EQUIV_EXE) --version; $(PICTURE_EXE) -version

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
include tools/equiv.mk
include tools/mutant_equiv.mk
