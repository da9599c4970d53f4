# Murphi models of the bank messages and the lane pipeline

MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
ROOT := $(abspath $(dir $(MAKEFILE))..)
MURPHI := $(ROOT)/model/murphi
BUILD := $(ROOT)/build/model

RUMUR := rumur
RUMUR_FLAGS := --threads 4 --quiet
CC := cc
CFLAGS := -O2 -mcx16
TIME_LIMIT := 300

# Each model is checked as written, and again with one rule of the design undone,
# where it must find a counterexample.
PASSING := bank_messages lane_pipeline
FAILING := bank_stop_early bank_arm_early bank_no_spacing bank_slot_ignored \
           lane_depth2 lane_clear_forwards_sum

bank_stop_early.source := bank_messages
bank_stop_early.edit := s/FAULT: 0;/FAULT: 1;/
bank_arm_early.source := bank_messages
bank_arm_early.edit := s/FAULT: 0;/FAULT: 2;/
bank_no_spacing.source := bank_messages
bank_no_spacing.edit := s/FAULT: 0;/FAULT: 3;/
bank_slot_ignored.source := bank_messages
bank_slot_ignored.edit := s/FAULT: 0;/FAULT: 4;/
lane_depth2.source := lane_pipeline
lane_depth2.edit := s/HISTORY_DEPTH: 3;/HISTORY_DEPTH: 2;/
lane_clear_forwards_sum.source := lane_pipeline
lane_clear_forwards_sum.edit := s/CLEAR_FORWARDS_ZERO: true;/CLEAR_FORWARDS_ZERO: false;/

# one verifier at a time, each on four threads
.NOTPARALLEL:
.SECONDARY:
.SECONDEXPANSION:

.PHONY: model install-tools $(PASSING) $(FAILING)

model: $(PASSING) $(FAILING)

install-tools:
	command -v $(RUMUR) >/dev/null || (apt-get update && apt-get install -y rumur)

$(BUILD):
	mkdir -p $@

# sources
$(addprefix $(BUILD)/,$(addsuffix .m,$(PASSING))): $(BUILD)/%.m: $(MURPHI)/%.m | $(BUILD)
	cp $< $@

# a variant that sed leaves unchanged would pass, so it stops here
$(BUILD)/%.m: $(MURPHI)/$$($$*.source).m $(MAKEFILE) | $(BUILD)
	sed '$($*.edit)' $< > $@
	! cmp -s $< $@

# verifiers
$(BUILD)/%.bin: $(BUILD)/%.m
	@command -v $(RUMUR) >/dev/null || { echo "$(RUMUR) not found (make install-tools)"; exit 1; }
	$(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/$*.c $<
	$(CC) $(CFLAGS) -o $@ $(BUILD)/$*.c -lpthread

$(PASSING): %: $(BUILD)/%.bin
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(BUILD)/$*.log); \
	if [ $$status -eq 0 ] && grep -q 'No error found' $(BUILD)/$*.log; then \
	  echo "$*: pass, $$states, $$seconds s"; \
	else \
	  echo "$*: FAIL, exit $$status after $$seconds s, see $(BUILD)/$*.log"; \
	  grep -E 'Assertion failed|" failed|error' $(BUILD)/$*.log | head -5; \
	  exit 1; \
	fi

$(FAILING): %: $(BUILD)/%.bin
	@timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	found=$$(grep -m1 -E 'Assertion failed|" failed' $(BUILD)/$*.log); \
	if [ $$status -eq 1 ] && [ -n "$$found" ] && ! grep -q 'undefined value' $(BUILD)/$*.log; then \
	  echo "$*: counterexample as expected,$$(echo "$$found" | sed 's/.*\.m:[0-9.-]*://')"; \
	else \
	  echo "$*: FAIL, no counterexample (exit $$status), see $(BUILD)/$*.log"; \
	  exit 1; \
	fi
