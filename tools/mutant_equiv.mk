# ============================================================================
# mutant_equiv.mk : equivalence proofs of surviving mutants
# ============================================================================

MUTANT_EQUIV_DIR      = $(abspath $(BUILD))/mutant_equiv
MUTANT_EQUIV_TREE     = $(BUILD)/mutant_equiv/tree
MUTANT_EQUIV_PATCHES  = $(GRADE_PATCHES) eco2/rtl.patch
MUTANT_EQUIV_BUDGET  ?= 600
MUTANT_EQUIV_THREADS ?= 1
MUTANT_EQUIV_RESET    = reset: {rst_core_n: 0, rst_media_n: 0, rst_link_n: 0, rst_apb_n: 0}
MUTANT_EQUIV_RESET_CYCLES = 8

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
# Each case is release 1.3's RTL with at most one patch, synthesized and
# checked against the unpatched RTL. The expected exit is 0 (equal) or 1
# (a difference is found), and any other exit fails the case. The cut cases
# replace the tag macro by its cut model in both designs, so that the tag
# arrays are compared only by the writes that reach them. The control cases
# carry no patch, and pslverr is a difference at a port that must be found.
MUTANT_EQUIV_ALL    = control control_cut 13 13_cut 14 100 101 pslverr
MUTANT_EQUIV_CASES ?= $(MUTANT_EQUIV_ALL)

mutant_patch_13       = tests/mutants/equiv/13_tag_way3_enable.patch
mutant_patch_13_cut   = tests/mutants/equiv/13_tag_way3_enable.patch
mutant_patch_14       = tests/mutants/equiv/14_log_write_enable.patch
mutant_patch_100      = tests/mutants/equiv/100_media_up_response.patch
mutant_patch_101      = tests/mutants/equiv/101_line_evict_slot1.patch
mutant_patch_pslverr  = tests/mutants/equiv/pslverr_stuck_low.patch

mutant_cut_control_cut = yes
mutant_cut_13_cut      = yes

mutant_expect_control     ?= 0
mutant_expect_control_cut ?= 0
mutant_expect_13          ?= 1
mutant_expect_13_cut      ?= 0
mutant_expect_14          ?= 1
mutant_expect_100         ?= 0
mutant_expect_101         ?= 0
mutant_expect_pslverr     ?= 1

MUTANT_CUT_MACROS = fakeram7_2048x39
MUTANT_CUT_FILES  = $(foreach macro,$(MUTANT_CUT_MACROS),$(abspath tests/mutants/equiv/$(macro)_cut.sv))
MUTANT_CUT_BOXES  = --blackbox array_2048x39

# A cut case reads no library view of the macros that it cuts.
mutant_libs = $(if $(mutant_cut_$*),$(filter-out $(foreach macro,$(MUTANT_CUT_MACROS),%/$(macro).lib),$(1)),$(1))

.PHONY: mutant-equiv mutant-equiv-tree $(addprefix mutant-equiv-,$(MUTANT_EQUIV_ALL))

mutant-equiv: $(addprefix mutant-equiv-,$(MUTANT_EQUIV_CASES))
	@echo "mutant-equiv: $(words $(MUTANT_EQUIV_CASES)) cases gave the expected exit"

# ----------------------------------------------------------------------------
# Release 1.3 copy
# ----------------------------------------------------------------------------
mutant-equiv-tree:
	$(PYTHON) eco/tree.py --out $(MUTANT_EQUIV_TREE) --patch $(MUTANT_EQUIV_PATCHES) $(addprefix --period ,$(GRADE_PERIODS))

# ----------------------------------------------------------------------------
# One case
# ----------------------------------------------------------------------------
# The reference and the synthesized netlist lie in results/ below the case's
# own folder, where the checker runs. Every run starts from all four resets.
# The job macro takes one extra key, so the reset's length is appended.
mutant-equiv-%: EQUIV_ROOT = $(MUTANT_EQUIV_DIR)/$*
mutant-equiv-%: EQUIV_DIR = $(MUTANT_EQUIV_DIR)/$*/equiv
mutant-equiv-%: LOGS_DIR = $(MUTANT_EQUIV_DIR)/$*/logs
mutant-equiv-%: EQUIV_BUDGET = $(MUTANT_EQUIV_BUDGET)
mutant-equiv-%: EQUIV_THREADS = $(MUTANT_EQUIV_THREADS)
mutant-equiv-%: EQUIV_LIBS = $(call mutant_libs,$(PLACE_LIB_FILES) $(MACRO_LIB_FILES))
mutant-equiv-%: CASE_LIBS = $(addprefix --lib ,$(call mutant_libs,$(SYNTH_LIB_FILES) $(MACRO_LIB_FILES)))
mutant-equiv-%: CASE_CUT = $(if $(mutant_cut_$*),$(MUTANT_CUT_BOXES) $(MUTANT_CUT_FILES))
mutant-equiv-%: CASE_FILES = $(shell $(PYTHON) -c 'import json, os, sys; print(" ".join(os.path.basename(f) for f in json.load(open(sys.argv[1]))["files"]))' $(MUTANT_EQUIV_TREE)/design.json)
$(addprefix mutant-equiv-,$(MUTANT_EQUIV_ALL)): mutant-equiv-%: mutant-equiv-tree
	rm -rf $(EQUIV_ROOT)
	mkdir -p $(EQUIV_ROOT)/results $(EQUIV_ROOT)/reports $(LOGS_DIR)
	cp -r $(MUTANT_EQUIV_TREE)/rtl $(EQUIV_ROOT)/golden
	cp -r $(MUTANT_EQUIV_TREE)/rtl $(EQUIV_ROOT)/rtl
	$(if $(mutant_patch_$*),patch -d $(EQUIV_ROOT) -p1 --no-backup-if-mismatch < $(mutant_patch_$*))
	cd $(EQUIV_ROOT) && $(SYNTH_EXE) ref --top $(DESIGN_TOP) $(CASE_LIBS) $(CASE_CUT) \
	  --findings reports/reference_findings.txt -o results/reference.v \
	  $(addprefix golden/,$(CASE_FILES)) > logs/reference.log 2>&1
	cd $(EQUIV_ROOT) && $(SYNTH_EXE) --top $(DESIGN_TOP) $(CASE_LIBS) $(CASE_CUT) \
	  $(foreach cell,$(SYNTH_DONT_USE_CELLS),--dont-use '$(cell)') --same-polarity --registers keep \
	  --threads $(MUTANT_EQUIV_THREADS) --stages results/stages -o results/1_synth.v \
	  $(addprefix rtl/,$(CASE_FILES)) > logs/synth.log 2>&1
	$(call equiv_job,results/reference.v,results/1_synth.v,mutant_$*,$(EQUIV_ROOT)/reports/reference_findings.txt,$(MUTANT_EQUIV_RESET))
	echo "reset_cycles: $(MUTANT_EQUIV_RESET_CYCLES)" >> $(EQUIV_DIR)/mutant_$*.yaml
	status=0; ( $(call equiv_run,mutant_$*) ) || status=$$?; \
	test $$status = $(mutant_expect_$*) || { echo "mutant-equiv: case $* gave exit $$status, expected $(mutant_expect_$*)"; exit 1; }; \
	echo "mutant-equiv: case $* gave exit $$status as expected"
