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

MODELS  := messages tag_pipe
MUTANTS := $(sort $(basename $(notdir $(wildcard mutants/*.patch))))

.PHONY: all models mutants clean
.DELETE_ON_ERROR:
.SECONDARY:

all: models mutants

models: $(MODELS:%=$(BUILD)/%.pass)

mutants: $(MUTANTS:%=$(BUILD)/mutants/%.pass)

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

# ---------------------------------------------------------------------------
# Mutants
# ---------------------------------------------------------------------------

# Each patch names its model and the message that the mutant must report,
# or "pass", and is applied to a copy of the model in the build folder. The
# verifier's threads can reach one of two faults first, so a patch may list
# two messages, one per Expect line. A mutant that reports another message,
# survives when it should fail, runs out of time or ends without a clean
# summary fails the target.
$(BUILD)/mutants/%.pass: mutants/%.patch $(MODELS:%=%.m) Makefile
	@rm -rf $(BUILD)/mutants/$* $@
	@mkdir -p $(BUILD)/mutants/$*
	@dir=$(BUILD)/mutants/$*; \
	model=$$(sed -n 's/^Model: *//p' $<); \
	expect=$$(sed -n 's/^Expect: *//p' $<); \
	case $$model in \
	  messages) mode=$(DEADLOCK_messages) ;; \
	  tag_pipe) mode=$(DEADLOCK_tag_pipe) ;; \
	  *) echo "$*: FAIL, no model named in $<"; exit 1 ;; \
	esac; \
	if [ -z "$$expect" ]; then echo "$*: FAIL, no expected result in $<"; exit 1; fi; \
	cp $$model.m $$dir/ && patch -s -p1 -d $$dir < $< \
	  || { echo "$*: FAIL, patch does not apply"; exit 1; }; \
	$(RUMUR) --threads $(THREADS) --deadlock-detection $$mode --output $$dir/$$model.c $$dir/$$model.m \
	  && $(CC) $(CFLAGS) -o $$dir/$$model.bin $$dir/$$model.c \
	  || { echo "$*: FAIL, model does not build"; exit 1; }; \
	start=$$(date +%s); \
	timeout $(LIMIT) $$dir/$$model.bin > $$dir/$$model.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $$dir/$$model.log | tail -1 | sed -e 's/^[[:space:]]*//' -e 's/\.$$//'); \
	found=$$(grep -A2 'error trace for' $$dir/$$model.log | tail -1 | sed -e 's/^[[:space:]]*//'); \
	if [ $$status -eq 124 ]; then \
	  echo "$*: FAIL, time-out after $(LIMIT) s"; exit 1; \
	fi; \
	if [ -z "$$states" ]; then \
	  echo "$*: FAIL, exit status $$status and no summary, see $$dir/$$model.log"; exit 1; \
	fi; \
	if [ "$$expect" = pass ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $$dir/$$model.log; then \
	    echo "$*: FAIL, expected to pass, reported \"$$found\" (exit status $$status)"; exit 1; \
	  fi; \
	  result="passes as expected"; \
	else \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $$dir/$$model.log; then \
	    echo "$*: FAIL, mutant survived, expected \"$$expect\""; exit 1; \
	  fi; \
	  if [ $$status -ne 1 ] || ! grep -q 'error(s) found' $$dir/$$model.log \
	     || ! printf '%s\n' "$$expect" | grep -qxF -- "$$found"; then \
	    echo "$*: FAIL, reported \"$$found\" (exit status $$status), expected \"$$expect\""; exit 1; \
	  fi; \
	  result="fails as expected, \"$$found\""; \
	fi; \
	echo "$*: PASS, $$model $$result, $$states, $$seconds s wall" | tee $@

clean:
	rm -f $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.bin) \
	      $(MODELS:%=$(BUILD)/%.log) $(MODELS:%=$(BUILD)/%.pass)
	rm -rf $(BUILD)/mutants
