# ============================================================================
# status_cycles.mk : STATUS bits 14 and 15 checked cycle by cycle
# ============================================================================
# Included after flow/eco2.mk, whose patch lists and configurations it
# uses. Each target writes a patched copy, adds the monitor to that copy's
# bench and runs the sign-off bench check on it. The configurations read
# build/eco2/$tree/design.json, so the copies stand in build/status_cycles
# and are named relative to build/eco2.

STATUS_CYCLES_BUILD  := $(BUILD)/status_cycles
STATUS_CYCLES_JOBS   := 4
STATUS_CYCLES_FILES  := tests/status_cycles/status_monitor.sv tests/status_cycles/status_monitor_bind.sv
STATUS_CYCLES_FAULTS := $(sort $(wildcard tests/status_cycles/faults/*.patch))

# Runs and the moves that each must have seen. A run's plusargs are
# written without spaces, since make splits its lists there.
STATUS_CYCLES_RUNS := \
  +test=workload \
  +test=drain+media_phase=1+status_need=wb_rise,wb_fall_drain,read_wb \
  +test=fill_evict+status_need=wb_rise,wb_fall_evict \
  +test=fence+status_need=log_rise,log_fall,read_log \
  +test=ecc+media_phase=1 \
  +test=reset_alone+seed=4 \
  +test=reset_min+media_phase=1 \
  +test=hazard \
  +test=apb+status_need=wb_rise,wb_fall_drain,wb_fall_evict,wb_fall_cancel,read_wb \
  +test=random+seed=1 \
  +test=random+seed=2+media_phase=1 \
  +test=directed+media_phase=1

# Release 1.3's bench stops at 20 errors, which release 1.1 and 1.2 reach
# early in test=apb, and the simulator stops at the first $error, before
# the monitor's summary. Their runs go on past both, so that the monitor
# sees them whole.
STATUS_CYCLES_MORE_ERRORS := +max_errors=100000 +verilator+error+limit+100000

.PHONY: eco2-status-cycles eco2-status-cycles-on-1.2 eco2-status-cycles-on-1.1 eco2-status-cycles-faults

# $(1) copy, $(2) patches and periods, $(3) plusargs added to every run
define status_cycles_copy
	$(PYTHON) eco/tree.py --out $(STATUS_CYCLES_BUILD)/$(1) --patch $(2)
	$(PYTHON) tests/status_cycles/bench_design.py --design $(STATUS_CYCLES_BUILD)/$(1)/design.json \
	  --files $(STATUS_CYCLES_FILES) $(foreach run,$(STATUS_CYCLES_RUNS),--run $(run)) --add '$(3)'
endef

# $(1) copy, $(2) configuration. The design check is left out: its rule
# that no bench reaches inside the design refuses the bind.
status_cycles_signoff = signoff run $(2) -D tree=../status_cycles/$(1) --only bench -j $(STATUS_CYCLES_JOBS) \
  --out $(BUILD)/signoff/status_cycles_$(1)

# Every run must print the monitor's summary and no monitor error.
status_cycles_logs = for log in $(BUILD)/signoff/status_cycles_$(1)/bench/run.*.log; do \
  echo "$$log"; \
  grep '^STATUS_CYCLES' "$$log" || { echo "no monitor summary"; status=1; }; \
  ! grep -m 5 'status monitor' "$$log" || status=1; \
done

# ----------------------------------------------------------------------------
# Release 1.3 and the releases before it
# ----------------------------------------------------------------------------
eco2-status-cycles:
	$(call status_cycles_copy,tree,$(ECO2_ALL_PATCHES) $(addprefix --period ,$(GRADE_PERIODS)),)
	status=0; \
	$(call status_cycles_signoff,tree,$(ECO2_CONFIG)) || status=1; \
	$(call status_cycles_logs,tree); \
	exit $$status

# Release 1.3's bench and model on release 1.2's RTL (1 GHz) and on
# release 1.1's (850 MHz). Their bench fails on the slice rule and ID, so
# only the monitor's lines are judged here.
eco2-status-cycles-on-1.2:
	$(call status_cycles_copy,tree_on_1_2,$(GRADE_PATCHES) eco2/model.patch eco2/tb.patch \
	  $(addprefix --period ,$(GRADE_PERIODS)),$(STATUS_CYCLES_MORE_ERRORS))
	status=0; \
	$(call status_cycles_signoff,tree_on_1_2,$(ECO2_CONFIG)) || true; \
	$(call status_cycles_logs,tree_on_1_2); \
	exit $$status

eco2-status-cycles-on-1.1:
	$(call status_cycles_copy,tree_on_1_1,$(ECO1_PATCHES) eco2/model.patch eco2/tb.patch,$(STATUS_CYCLES_MORE_ERRORS))
	status=0; \
	$(call status_cycles_signoff,tree_on_1_1,$(ECO2_850_CONFIG)) || true; \
	$(call status_cycles_logs,tree_on_1_1); \
	exit $$status

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# Each patch on release 1.3's copy must make the bench fail through the
# monitor.
eco2-status-cycles-faults:
	@status=0; \
	for patch in $(STATUS_CYCLES_FAULTS); do \
	  name=fault_$$(basename $$patch .patch); \
	  $(PYTHON) eco/tree.py --out $(STATUS_CYCLES_BUILD)/$$name --patch $(ECO2_ALL_PATCHES) $$patch \
	    $(addprefix --period ,$(GRADE_PERIODS)) || exit 1; \
	  $(PYTHON) tests/status_cycles/bench_design.py --design $(STATUS_CYCLES_BUILD)/$$name/design.json \
	    --files $(STATUS_CYCLES_FILES) $(foreach run,$(STATUS_CYCLES_RUNS),--run $(run)) || exit 1; \
	  if $(call status_cycles_signoff,$$name,$(ECO2_CONFIG)) > $(STATUS_CYCLES_BUILD)/$$name.log 2>&1; then \
	    echo "$$name: passed, expected to fail"; status=1; \
	  elif grep -q 'status monitor' $(BUILD)/signoff/status_cycles_$$name/bench/run.*.log; then \
	    echo "$$name: failed as expected"; \
	    grep -m 3 -H 'status monitor' $(BUILD)/signoff/status_cycles_$$name/bench/run.*.log; \
	  else \
	    echo "$$name: failed without a monitor error"; status=1; \
	  fi; \
	done; exit $$status
