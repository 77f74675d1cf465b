# ============================================================================
# equiv.mk : equivalence of the flow's netlists to the RTL
# ============================================================================

# eqcheck refuses inputs through a symbolic link or in its own folder, so it
# runs in the physical flow folder with the netlists one folder below.
EQUIV_DIR      = $(FLOW_DIR)/equiv
EQUIV_LIBS     = $(PLACE_LIB_FILES) $(MACRO_LIB_FILES)
EQUIV_CLOCKS   = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' $(DESIGN_JSON))
EQUIV_BUDGET  ?= 300
EQUIV_THREADS ?= $(THREADS)

# ----------------------------------------------------------------------------
# Open values of the reference
# ----------------------------------------------------------------------------
# Every x, z, undriven net and full or parallel case in the reference has
# been read against the RTL. A finding outside this list stops the check
# before it runs, so that no new open value passes unread.
#   x Const                    data arms taken only while a register holds
#   x Index, x head_word       media_port reads its 3-entry queue at index 3
EQUIV_OPEN_READ   = x Const in $(DESIGN_TOP)|x Index in $(DESIGN_TOP)|x u_media_port\.head_word

# The queue head reaches index 3 only from a power-up state, which the search
# does not rule out, so this x is a don't-care while the RTL reads it.
EQUIV_X_DONT_CARE = x u_media_port.head_word

# ----------------------------------------------------------------------------
# Job file and run
# ----------------------------------------------------------------------------
# 1 golden, 2 candidate, 3 job name, 4 findings of the golden, 5 extra keys
define equiv_job
	@mkdir -p $(EQUIV_DIR) $(LOGS_DIR)
	@test -s $(4) || { echo "equiv: no findings of the reference in $(4)"; exit 1; }
	@if grep -E '^(x|z|undriven|full_case|parallel_case) ' $(4) | grep -Evx '$(EQUIV_OPEN_READ)'; then \
	  echo "equiv: $(4) names the open values above, which have not been read"; exit 1; fi
	@golden_x=free; \
	if grep -qx '$(EQUIV_X_DONT_CARE)' $(4); then golden_x=dont_care; fi; \
	{ echo "input_paths:"; \
	  echo "  - ['$(1)', '$(1).boxes']"; \
	  echo "  - ['$(2)', '$(1).boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma)$(space),$(strip $(foreach clock,$(EQUIV_CLOCKS),'$(clock)')))]"; \
	  echo "control_rule: off"; \
	  $(if $(5),echo "$(5)";) \
	  echo "hints: ['results/stages']"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET)"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "report_json: 'equiv/$(3).json'"; } > $(EQUIV_DIR)/$(3).yaml
endef

# Only exit 0 passes: 1 is a difference, 2 no answer, 3 to 5 a refusal.
EQUIV_ROOT ?= $(FLOW_DIR)
equiv_run = set -o pipefail; cd -P $(EQUIV_ROOT) && $(EQUIV) equiv/$(1).yaml 2>&1 | tee $(LOGS_DIR)/$(1).log

comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: synth-equiv equiv equiv-mutant eco1-equiv eco2-equiv grade-restructure-equiv

# ----------------------------------------------------------------------------
# Synthesized netlist
# ----------------------------------------------------------------------------
synth-equiv: synth
	$(call equiv_job,results/reference.v,results/1_synth.v,synth_equiv,$(REPORTS_DIR)/reference_findings.txt)
	$(call equiv_run,synth_equiv)

# ----------------------------------------------------------------------------
# Placed netlist
# ----------------------------------------------------------------------------
# scan_en is held low, and the scan outputs, which the RTL ties low, are left
# out of the reference and of the netlist that placement writes for this.
equiv: place
	$(SYNTH_EXE) ref --top $(DESIGN_TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  --remove-port $(SCAN_OUT_PORT) --findings $(REPORTS_DIR)/reference_noscan_findings.txt \
	  -o $(RESULTS_DIR)/reference_noscan.v $(RTL_FILES)
	$(call equiv_job,results/reference_noscan.v,results/3_place_noscan.v,place_equiv,$(REPORTS_DIR)/reference_noscan_findings.txt,constants: {$(SCAN_ENABLE_PORT): 0})
	$(call equiv_run,place_equiv)

# ----------------------------------------------------------------------------
# Changed netlist
# ----------------------------------------------------------------------------
# The inverter between the first two stages of the core reset synchronizer
# becomes a buffer in a copy of the synthesized netlist. The check has to
# find the difference (exit 1), and a pass or no answer fails this target.
MUTANT_NETLIST = $(RESULTS_DIR)/1_synth_mutant.v

equiv-mutant: synth
	net=$$(sed -n '/u_core_rst\.stages\[1\]\$$/,/);/s/^ *\.D(\(.*\)).*/\1/p' $(SYNTH_NETLIST)); \
	test -n "$$net" || { echo "equiv-mutant: no data net found at u_core_rst.stages[1]"; exit 1; }; \
	sed "/^  INVx[0-9]*_ASAP7_75t_[LRS]* [^ ]* (\$$/{N;s/^  INVx[0-9]*\(_ASAP7_75t_[LRS]*\)\( [^ ]* (\n    \.Y($$net),\)/  BUFx2\1\2/}" \
	  $(SYNTH_NETLIST) > $(MUTANT_NETLIST); \
	changed=$$(diff $(SYNTH_NETLIST) $(MUTANT_NETLIST) | grep -c '^>' || true); \
	test "$$changed" = 1 || { echo "equiv-mutant: $$changed lines changed, not one gate"; exit 1; }
	$(call equiv_job,results/reference.v,results/1_synth_mutant.v,mutant_equiv,$(REPORTS_DIR)/reference_findings.txt)
	status=0; ( $(call equiv_run,mutant_equiv) ) || status=$$?; \
	test $$status = 1 || { echo "equiv-mutant: the changed netlist gave exit $$status, not 1"; exit 1; }; \
	echo "equiv-mutant: the changed gate was found"

# ----------------------------------------------------------------------------
# Release 1.1 netlist
# ----------------------------------------------------------------------------
# The ECO's routed netlist against the patched RTL, with scan_en held low
# and the scan outputs left out as for the placed netlist. The job runs in
# the ECO's own folder, beside its synthesis stages.
eco1-equiv: EQUIV_ROOT = $(ECO1_DIR)
eco1-equiv: EQUIV_DIR = $(ECO1_DIR)/equiv
eco1-equiv: LOGS_DIR = $(ECO1_LOGS)
eco1-equiv: $(ECO1_ODB)
	$(SYNTH_EXE) ref --top $(DESIGN_TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  --remove-port $(SCAN_OUT_PORT) --findings $(ECO1_REPORTS)/reference_noscan_findings.txt \
	  -o $(ECO1_RESULTS)/reference_noscan.v $(ECO1_RTL_FILES)
	$(call equiv_job,results/reference_noscan.v,results/eco1_noscan.v,eco1_equiv,$(ECO1_REPORTS)/reference_noscan_findings.txt,constants: {$(SCAN_ENABLE_PORT): 0})
	$(call equiv_run,eco1_equiv)

# ----------------------------------------------------------------------------
# Release 1.3 netlist
# ----------------------------------------------------------------------------
# As for release 1.1: the routed netlist of release 1.3's ECO against its
# patched RTL, in the ECO's own folder.
eco2-equiv: EQUIV_ROOT = $(ECO2_DIR)
eco2-equiv: EQUIV_DIR = $(ECO2_DIR)/equiv
eco2-equiv: LOGS_DIR = $(ECO2_LOGS)
eco2-equiv: $(ECO2_ODB)
	$(SYNTH_EXE) ref --top $(DESIGN_TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  --remove-port $(SCAN_OUT_PORT) --findings $(ECO2_REPORTS)/reference_noscan_findings.txt \
	  -o $(ECO2_RESULTS)/reference_noscan.v $(ECO2_RTL_FILES)
	$(call equiv_job,results/reference_noscan.v,results/eco2_noscan.v,eco2_equiv,$(ECO2_REPORTS)/reference_noscan_findings.txt,constants: {$(SCAN_ENABLE_PORT): 0})
	$(call equiv_run,eco2_equiv)

# ----------------------------------------------------------------------------
# Release 1.2 against release 1.1
# ----------------------------------------------------------------------------
# A grade patch that only restructures logic keeps every register and port
# of release 1.1, so the grade's synthesized netlist must be equal to
# release 1.1's RTL. The job runs in the grade's flow folder, beside the
# grade's synthesis stages.
GRADE11_REFERENCE = results/release11_reference.v
GRADE11_FINDINGS  = $(GRADE_FLOW_DIR)/reports/release11_reference_findings.txt

grade-restructure-equiv: EQUIV_ROOT = $(GRADE_FLOW_DIR)
grade-restructure-equiv: EQUIV_DIR = $(GRADE_FLOW_DIR)/equiv
grade-restructure-equiv: LOGS_DIR = $(GRADE_FLOW_DIR)/logs
grade-restructure-equiv: grade-synth eco-tree
	$(SYNTH_EXE) ref --top $(DESIGN_TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  --findings $(GRADE11_FINDINGS) -o $(GRADE_FLOW_DIR)/$(GRADE11_REFERENCE) $(ECO1_RTL_FILES)
	$(call equiv_job,$(GRADE11_REFERENCE),results/1_synth.v,restructure_equiv,$(GRADE11_FINDINGS))
	$(call equiv_run,restructure_equiv)
