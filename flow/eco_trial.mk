# Trial of the metal-only ECO route

# The final revision's routed layout takes a logically neutral edit, its
# touched nets are routed with every other wire held, and the wires of the
# result are compared with the start net by net.
ECO_TRIAL_DIR ?= build/eco_trial
ECO_TRIAL_STAGE := 8_eco_trial
ECO_TRIAL_START ?= $(PNR_WORK_$(FINAL_LEVEL))/7_eco.odb
ECO_TRIAL_START_DEF ?= build/$(FINAL_LEVEL)/final/$(TOP).def
ECO_TRIAL_EDITS ?= tests/eco/neutral_edit.tcl
ECO_TRIAL_DEF := $(ECO_TRIAL_DIR)/final/$(TOP).def
ECO_TRIAL_TOUCHED := $(ECO_TRIAL_DIR)/$(ECO_TRIAL_STAGE)_touched.txt

.PHONY: eco-trial compare-wires-case

$(ECO_TRIAL_DEF) $(ECO_TRIAL_TOUCHED) &: flow/eco_stage.tcl flow/eco_route.tcl flow/settings/eco.tcl \
		$(ECO_TRIAL_EDITS) $(ECO_TRIAL_START) $(PNR_SETTINGS) $(FUNC_SDC) $(SHIFT_SDC)
	@test "$(LEVEL)" = "$(FINAL_LEVEL)" || { echo "eco-trial: run it with LEVEL=$(FINAL_LEVEL)"; exit 1; }
	@test -n "$(ROUTER)" || { echo "eco-trial: ROUTER names no router"; exit 1; }
	@mkdir -p $(ECO_TRIAL_DIR)
	@echo "eco-trial: routing the edit of $(ECO_TRIAL_EDITS) on $(ECO_TRIAL_START), log in $(ECO_TRIAL_DIR)/eco.log"
	@start=$$(date +%s); \
	PNR_WORK=$(ECO_TRIAL_DIR) PNR_FINAL=$(ECO_TRIAL_DIR)/final PNR_SDC=$(FUNC_SDC) PNR_SHIFT_SDC=$(SHIFT_SDC) \
		ECO_START=$(ECO_TRIAL_START) ECO_EDITS=$(ECO_TRIAL_EDITS) ECO_STAGE=$(ECO_TRIAL_STAGE) \
		$(ROUTER) -log $(ECO_TRIAL_DIR)/eco.log flow/eco_stage.tcl > /dev/null \
		|| { grep -E '^(eco_route|neutral_edit):' $(ECO_TRIAL_DIR)/eco.log; tail -n 20 $(ECO_TRIAL_DIR)/eco.log; \
			echo "eco-trial: failed"; exit 1; }; \
	grep -E '^(eco_route: [^dc]|neutral_edit:)' $(ECO_TRIAL_DIR)/eco.log; \
	echo "eco-trial: took $$(( $$(date +%s) - start )) s"

# The nets whose wires differ from the start must be exactly the touched nets
eco-trial: $(ECO_TRIAL_DEF) $(ECO_TRIAL_TOUCHED)
	python3 scripts/compare_wires.py $(ECO_TRIAL_START_DEF) $(ECO_TRIAL_DEF) --expect $(ECO_TRIAL_TOUCHED) \
		--list $(ECO_TRIAL_DIR)/rerouted.txt

# Show that the comparison fails once one untouched wire of the trial's result is moved
compare-wires-case: $(ECO_TRIAL_DEF) $(ECO_TRIAL_TOUCHED)
	@mkdir -p $(ECO_TRIAL_DIR)/cases
	python3 tests/cases/moved_wire.py $(ECO_TRIAL_DEF) $(ECO_TRIAL_DIR)/cases/moved_wire.def $(ECO_TRIAL_TOUCHED) \
		| tee $(ECO_TRIAL_DIR)/cases/moved_wire.txt
	@moved=$$(sed -n 's/^moved_wire: moved a segment of \([^ ]*\) .*/\1/p' $(ECO_TRIAL_DIR)/cases/moved_wire.txt); \
	if python3 scripts/compare_wires.py $(ECO_TRIAL_START_DEF) $(ECO_TRIAL_DIR)/cases/moved_wire.def \
			--expect $(ECO_TRIAL_TOUCHED) > $(ECO_TRIAL_DIR)/cases/compare.log 2>&1; then \
		cat $(ECO_TRIAL_DIR)/cases/compare.log; \
		echo "compare-wires-case: the comparison passed a moved wire"; exit 1; \
	fi; \
	cat $(ECO_TRIAL_DIR)/cases/compare.log; \
	test "$$(grep -c '^compare_wires: FAIL NETS ' $(ECO_TRIAL_DIR)/cases/compare.log)" -eq 1 && \
		grep -qF "compare_wires: FAIL NETS $$moved differs" $(ECO_TRIAL_DIR)/cases/compare.log || \
		{ echo "compare-wires-case: the comparison did not fail on $$moved alone"; exit 1; }; \
	echo "compare-wires-case: the comparison failed on the moved wire of $$moved, as it must"
