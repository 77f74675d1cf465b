# ============================================================================
# evict_table.mk : eviction rates of the specification's table
# ============================================================================
# Runs test=evict_rate on release 1.6's copy at both grades, at WB_ENTRIES
# 32 and 64, and prints the table of the specification's section 8.5 from
# the four runs' figures. Outside CI and the sign-off runs.

EVICT_COPIES := evict_1g_32 evict_1g_64 evict_850_32 evict_850_64
EVICT_64     := tests/wb_entries_64.patch

.PHONY: evict-table $(addprefix evict-,$(EVICT_COPIES))

# $(1) copy, $(2) extra patches, $(3) tree.py period options, $(4) configuration
define evict_copy
evict-$(1):
	$(PYTHON) eco/tree.py --out $(REPAIR_BUILD)/$(1) --patch $(REPAIR_ALL_PATCHES) $(2) $(3)
	$(PYTHON) -c 'import json, sys; path = sys.argv[1]; design = json.load(open(path)); \
	  design["bench"]["plusargs"] = ["+test=evict_rate"]; json.dump(design, open(path, "w"), indent=2)' \
	  $(REPAIR_BUILD)/$(1)/design.json
	signoff run $(4) -D tree=$(1) --only bench -j $(THREADS) --out $(BUILD)/signoff/$(1)
endef

$(eval $(call evict_copy,evict_1g_32,,$(addprefix --period ,$(GRADE_PERIODS)),$(REPAIR_CONFIG)))
$(eval $(call evict_copy,evict_1g_64,$(EVICT_64),$(addprefix --period ,$(GRADE_PERIODS)),$(REPAIR_CONFIG)))
$(eval $(call evict_copy,evict_850_32,,,$(REPAIR_850_CONFIG)))
$(eval $(call evict_copy,evict_850_64,$(EVICT_64),,$(REPAIR_850_CONFIG)))

evict-table: $(addprefix evict-,$(EVICT_COPIES))
	$(PYTHON) scripts/evict_table.py $(foreach copy,$(EVICT_COPIES),$(BUILD)/signoff/$(copy)/report.json)
