# Protocol models

MODEL_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
BUILD := $(abspath $(MODEL_DIR)../build/formal)

RUMUR ?= rumur
CC := cc
THREADS := 4
TIME_LIMIT := 300

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuttering

.PHONY: all messages pipeline mutant rumur-present
.SECONDARY:

all: messages pipeline mutant

messages: $(BUILD)/messages.pass
pipeline: $(BUILD)/pipeline.pass

rumur-present:
	@command -v $(RUMUR) > /dev/null || { \
	  echo "error: $(RUMUR) not found; install the Debian package rumur (apt-get install rumur)"; \
	  exit 1; }

$(BUILD):
	mkdir -p $@

# Generate and compile each verifier
$(BUILD)/%.c: $(MODEL_DIR)wcb_%.m $(MODEL_DIR)Makefile | $(BUILD) rumur-present
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# Run a verifier within the time limit, and pass only on a clean summary
$(BUILD)/%.pass: $(BUILD)/%.verifier
	@rm -f $@
	@echo "checking the $* model, limit $(TIME_LIMIT) s, $(THREADS) threads"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	if [ $$status -eq 124 ]; then \
	  echo "error: the $* model ran past $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  grep -A 4 "error trace for\|Status:" $(BUILD)/$*.log | head -n 20; \
	  echo "error: the $* model failed, trace in $(BUILD)/$*.log"; exit 1; fi; \
	grep "states, .* rules fired" $(BUILD)/$*.log | tail -n 1; \
	echo "the $* model passed in $$((end - start)) s"
	@touch $@

# See the pipeline model fail once the forwarding of a row's written bit from B2 is taken out (R11)
$(BUILD)/wcb_mutant.m: $(MODEL_DIR)wcb_pipeline.m | $(BUILD)
	sed 's/seen := s.entry\[target\].written\[st.row\] | s.b2.row = st.row;/seen := s.entry[target].written[st.row];/' $< > $@
	@if cmp -s $< $@; then echo "error: the mutant left the pipeline model unchanged"; exit 1; fi

$(BUILD)/mutant.c: $(BUILD)/wcb_mutant.m $(MODEL_DIR)Makefile | rumur-present
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

mutant: $(BUILD)/mutant.verifier
	@echo "checking the pipeline model without first-write forwarding, limit $(TIME_LIMIT) s"
	@timeout $(TIME_LIMIT) $< > $(BUILD)/mutant.log 2>&1; status=$$?; \
	if [ $$status -eq 124 ]; then echo "error: the mutant ran past $(TIME_LIMIT) s"; exit 1; fi; \
	if grep -q "No error found" $(BUILD)/mutant.log; then \
	  echo "error: the pipeline model passed without first-write forwarding"; exit 1; fi; \
	grep -m 1 "failed\|Status" $(BUILD)/mutant.log; \
	echo "the pipeline model failed without first-write forwarding, as it must"
