# ============================================================================
# proofs.mk : model-checked proofs of surviving mutants
# ============================================================================

MUTANT_PROOF_DIR      = $(abspath $(BUILD))/mutant_proofs
MUTANT_PROOF_TREE     = $(BUILD)/mutant_proofs/tree
MUTANT_PROOF_PATCHES  = $(GRADE_PATCHES) eco2/rtl.patch
MUTANT_PROOF_FILES    = $(wildcard tests/mutants/proofs/*.sv) tests/mutants/proofs/uninit_regs.py
MUTANT_PROOF_LIMIT   ?= 900
MUTANT_PROOF_PDR     ?= 800
YOSYS                ?= yosys
YOSYS_ABC            ?= yosys-abc

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
# Each case joins the unmutated module and a patched copy in one miter and
# runs PDR on it. A mutant case passes only when the property is proved, and
# a control case only when a difference is found. A time-out, an undecided
# run or any other end fails the case.
MUTANT_PROOF_ALL    = 13 13_control 101 101_control
MUTANT_PROOF_CASES ?= $(MUTANT_PROOF_ALL)

proof_scope_13          = tag_pipe
proof_scope_13_control  = tag_pipe
proof_scope_101         = wb_buffer
proof_scope_101_control = wb_buffer

proof_patch_13          = tests/mutants/equiv/13_tag_way3_enable.patch
proof_patch_13_control  = tests/mutants/proofs/13_control_way3_data.patch
proof_patch_101         = tests/mutants/equiv/101_line_evict_slot1.patch
proof_patch_101_control = tests/mutants/proofs/101_control_evict_event.patch

proof_expect_13          = proved
proof_expect_13_control  = differs
proof_expect_101         = proved
proof_expect_101_control = differs

.PHONY: mutant-proofs mutant-proof-tree $(addprefix mutant-proof-,$(MUTANT_PROOF_ALL))

mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_PROOF_CASES))
	@echo "mutant-proofs: $(words $(MUTANT_PROOF_CASES)) cases gave the expected result"

# ----------------------------------------------------------------------------
# Release 1.3 copy
# ----------------------------------------------------------------------------
mutant-proof-tree:
	$(PYTHON) eco/tree.py --out $(MUTANT_PROOF_TREE) --patch $(MUTANT_PROOF_PATCHES) $(addprefix --period ,$(GRADE_PERIODS))

# ----------------------------------------------------------------------------
# One case
# ----------------------------------------------------------------------------
mutant-proof-%: CASE_DIR = $(MUTANT_PROOF_DIR)/$*
mutant-proof-%: CASE_HALF = $(abspath tests/mutants/proofs/$(proof_scope_$*)_half.ys)
$(addprefix mutant-proof-,$(MUTANT_PROOF_ALL)): mutant-proof-%: mutant-proof-tree
	rm -rf $(CASE_DIR)
	for side in gold mut; do \
	  mkdir -p $(CASE_DIR)/$$side && \
	  cp -r $(MUTANT_PROOF_TREE)/rtl $(CASE_DIR)/$$side/rtl && \
	  cp $(MUTANT_PROOF_FILES) $(CASE_DIR)/$$side/ || exit 1; \
	done
	patch -d $(CASE_DIR)/mut -p1 --no-backup-if-mismatch < $(proof_patch_$*)
	cd $(CASE_DIR)/gold && timeout 300 $(YOSYS) -q -l half.log $(CASE_HALF)
	cd $(CASE_DIR)/mut && timeout 300 $(YOSYS) -q -l half.log $(CASE_HALF)
	cd $(CASE_DIR) && timeout 300 $(YOSYS) -q -l miter.log $(abspath tests/mutants/proofs/miter.ys)
	cd $(CASE_DIR) && { time -p timeout $(MUTANT_PROOF_LIMIT) $(YOSYS_ABC) \
	  -c "read_aiger miter.aig; print_stats; pdr -T $(MUTANT_PROOF_PDR)" ; } > pdr.log 2>&1 || true
	result=none; \
	grep -q '^Property proved' $(CASE_DIR)/pdr.log && result=proved; \
	grep -q 'was asserted in frame' $(CASE_DIR)/pdr.log && result=differs; \
	test $$result = $(proof_expect_$*) || { echo "mutant-proofs: case $* gave $$result, expected $(proof_expect_$*)"; exit 1; }; \
	echo "mutant-proofs: case $* $$result as expected ($$(grep '^real' $(CASE_DIR)/pdr.log))"
