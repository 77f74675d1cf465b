# ============================================================================
# shift_gated.mk : hold of the shift links behind the clock gates
# ============================================================================
# constraints/shift_gated.sdc holds the scan enable at the scan flops and
# leaves it free at the clock gates, so the gates pass the clock in shift.
# A layout signed off with it takes that file as SHIFT_SDC_FILE, as the
# shift entry of MODE_SDCS and as its sign-off shift mode, and writes its
# views with VIEW_SHIFT_AS_READ=1.

.PHONY: check-shift-gated

# Every chain link that starts or ends at a register behind a clock gate,
# with its hold slack in shift at the fast corner on the sign-off
# parasitics. A link without a hold check fails like a negative slack.
check-shift-gated:
	$(PYTHON) scripts/shift_gated.py --def $(CHECK_DEF) --netlist $(CHECK_NETLIST) $(MODE_SDCS) \
	  --clock-tree-built --spef FF=$(PARASITICS)/FF.spef --corner FF
