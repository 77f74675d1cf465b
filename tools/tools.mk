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
# eqcheck refuses inputs through a symbolic link or in its own folder, so it
# runs in the real flow folder with the netlists one folder below.
EQUIV_LIBS = $(PLACE_LIB_FILES) $(MACRO_LIB_FILES)

# Three edges through each reset synchronizer and one for the registers
# behind it, with margin for the slowest clock.
EQUIV_RESET_CYCLES ?= 8
define equiv_job
	@mkdir -p $(FLOW_DIR)/equiv
	@{ echo "input_paths:"; \
	   echo "  - ['$(1)', '$(1).boxes']"; \
	   echo "  - ['$(2)', '$(1).boxes']"; \
	   echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	   echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	   echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk_core', 'clk_media', 'clk_link', 'pclk']"; \
	   echo "control_rule: off"; \
	   echo "constants: {$(SCAN_ENABLE_PORT): 0}"; \
	   echo "reset: {$(subst :,: ,$(subst $(space),$(comma)$(space),$(foreach port,$(RESET_PORTS),$(port):0)))}"; \
	   echo "reset_cycles: $(EQUIV_RESET_CYCLES)"; \
	   echo "ignored_cells: ['TAPCELL*']"; \
	   echo "hints: ['results/stages']"; \
	   echo "budget_wall_s: 900"; \
	   echo "threads: $(THREADS)"; \
	   echo "report_json: 'equiv/$(3).json'"; } > $(FLOW_DIR)/equiv/$(3).yaml
	cd $(FLOW_DIR) && $(EQUIV) equiv/$(3).yaml 2>&1 | tee $(LOGS_DIR)/$(3).log
endef
comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: synth-equiv equiv

synth-equiv: $(SYNTH_NETLIST)
	$(call equiv_job,results/reference.v,results/1_synth.v,synth_equiv)

# The placed netlist against a reference without the scan outputs
equiv: $(PLACED_ODB)
	$(SYNTH_EXE) ref --top $(DESIGN_TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  --remove-port $(SCAN_OUT_PORT) -o $(RESULTS_DIR)/reference_noscan.v $(RTL_FILES)
	$(call equiv_job,results/reference_noscan.v,results/3_place_noscan.v,place_equiv)
