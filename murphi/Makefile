# carmine-btb protocol models

BUILD ?= ../build/murphi
LIMIT ?= 300
THREADS ?= 4
RUMUR ?= rumur
CC ?= cc

RUMUR_FLAGS = --deadlock-detection stuck --threads $(THREADS)
MODEL_CFLAGS = -std=c11 -O2 -mcx16

MODELS = messages pipeline
FAULTS = messages_write_cycle pipeline_snapshot pipeline_write_cycle pipeline_walker_row pipeline_drain

.PHONY: all faults tool clean
.SECONDARY:

all: tool
	@for m in $(MODELS); do \
	  $(MAKE) --no-print-directory $(BUILD)/$$m || exit 1; \
	  echo "model $$m: running, limit $(LIMIT) s"; \
	  start=$$(date +%s); \
	  timeout $(LIMIT) $(BUILD)/$$m > $(BUILD)/$$m.log 2>&1; rc=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(sed -n 's/^\s*\([0-9]*\) states,.*/\1/p' $(BUILD)/$$m.log); \
	  if [ $$rc -eq 124 ]; then echo "model $$m: FAIL, time-out after $$seconds s"; exit 1; fi; \
	  if [ $$rc -ne 0 ] || ! grep -q "No error found" $(BUILD)/$$m.log; then \
	    grep -A3 "error trace for" $(BUILD)/$$m.log; \
	    echo "model $$m: FAIL, see $(BUILD)/$$m.log"; exit 1; fi; \
	  echo "model $$m: PASS, $$states states, $$seconds s"; \
	done

# each broken copy must make its model fail
faults: tool
	@for f in $(FAULTS); do \
	  $(MAKE) --no-print-directory $(BUILD)/$$f || exit 1; \
	  echo "fault $$f: running, limit $(LIMIT) s"; \
	  timeout $(LIMIT) $(BUILD)/$$f > $(BUILD)/$$f.log 2>&1; rc=$$?; \
	  if [ $$rc -eq 124 ]; then echo "fault $$f: FAIL, time-out before the model failed"; exit 1; fi; \
	  if [ $$rc -eq 0 ] || ! grep -q "error trace for" $(BUILD)/$$f.log; then \
	    echo "fault $$f: FAIL, the broken model passed"; exit 1; fi; \
	  echo "fault $$f: caught, $$(grep -A2 'error trace for' $(BUILD)/$$f.log | tail -1 | sed 's/^\s*//')"; \
	done

tool:
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found, install the Debian package rumur"; exit 1; }
	@command -v $(CC) > /dev/null || { echo "$(CC) not found"; exit 1; }
	@mkdir -p $(BUILD)

# broken copies
$(BUILD)/messages_write_cycle.m: messages.m
	sed 's/^  WRITE_CYCLE_RULE: true;/  WRITE_CYCLE_RULE: false;/' $< > $@
	grep -q "WRITE_CYCLE_RULE: false" $@

$(BUILD)/pipeline_snapshot.m: pipeline.m
	sed 's/^  SNAPSHOT_PER_LANE: true;/  SNAPSHOT_PER_LANE: false;/' $< > $@
	grep -q "SNAPSHOT_PER_LANE: false" $@

$(BUILD)/pipeline_write_cycle.m: pipeline.m
	sed 's/^  WRITE_CYCLE_RULE: true;/  WRITE_CYCLE_RULE: false;/' $< > $@
	grep -q "WRITE_CYCLE_RULE: false" $@

$(BUILD)/pipeline_walker_row.m: pipeline.m
	sed 's/^  WALKER_ROW_RULE: true;/  WALKER_ROW_RULE: false;/' $< > $@
	grep -q "WALKER_ROW_RULE: false" $@

# one update is enough to show this fault within the limit
$(BUILD)/pipeline_drain.m: pipeline.m
	sed -e 's/^  DRAIN_WAITS_FOR_WALKER: true;/  DRAIN_WAITS_FOR_WALKER: false;/' -e 's/^  UPDATES: 3;/  UPDATES: 1;/' $< > $@
	grep -q "DRAIN_WAITS_FOR_WALKER: false" $@
	grep -q "UPDATES: 1;" $@

# generate and compile
$(BUILD)/%.c: %.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

clean:
	rm -rf $(BUILD)
