# ===========================================================================
# Makefile : generate, compile and check the Murphi models
# ===========================================================================

BUILD   ?= $(abspath $(CURDIR)/../build/model)
RUMUR   ?= rumur
CC      ?= cc
CFLAGS  := -O2 -mcx16 -pthread
THREADS := 4
LIMIT   := 300

# messages.m keeps an idle rule enabled once every request is done, so a
# state with no rule enabled is a deadlock. tag_pipe.m always has a clock,
# so a deadlock there is a state that only repeats itself.
DEADLOCK_messages := stuck
DEADLOCK_tag_pipe := stuttering

MODELS := messages tag_pipe

.PHONY: all clean
.DELETE_ON_ERROR:
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.pass)

$(BUILD):
	mkdir -p $@

# Generate and compile
$(BUILD)/%.c: %.m Makefile | $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection $(DEADLOCK_$*) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

# Check: a time-out, a crash or a log without a clean summary fails
$(BUILD)/%.pass: $(BUILD)/%.bin
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $(BUILD)/$*.log | tail -1 | sed -e 's/^[[:space:]]*//' -e 's/\.$$//'); \
	if [ $$status -eq 124 ]; then \
	  echo "$*: FAIL, time-out after $(LIMIT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log || [ -z "$$states" ]; then \
	  echo "$*: FAIL, exit status $$status, see $(BUILD)/$*.log"; \
	  grep -A2 'error trace for' $(BUILD)/$*.log | tail -1; \
	  exit 1; \
	fi; \
	echo "$*: PASS, $$states, $$seconds s wall" | tee $@

clean:
	rm -f $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.bin) \
	      $(MODELS:%=$(BUILD)/%.log) $(MODELS:%=$(BUILD)/%.pass)
