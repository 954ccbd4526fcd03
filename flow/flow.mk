# Layout stages

# Each level has its own work folder (PNR_WORK_LEVEL in the Makefile), and the
# final revision and the fast speed grade start from the
# base revision's floorplan database
PNR_WORK ?= $(PNR_WORK_$(LEVEL))
PNR_NETLIST ?= $(BUILD)/synth/$(TOP).v
PNR_SDC ?= $(FUNC_SDC)
PNR_SHIFT_SDC ?= $(SHIFT_SDC)
PNR_FINAL ?= $(BUILD)/final
OPENROAD ?= openroad
KLAYOUT ?= klayout

PLACE_DIR := $(PNR_WORK)
PLACE_DEF := $(PNR_WORK)/4_place.def
PLACE_NETLIST := $(PNR_WORK)/4_place.v
FINAL_DEF := $(PNR_FINAL)/carmine_btb.def
FINAL_GDS := $(PNR_FINAL)/carmine_btb.gds
export CHECK_DEF ?= $(PLACE_DEF)

# Database that the final views are written from: the ECO stage's, or for a
# metal-only ECO level the edit's stage on its start level's routed database
LAYOUT_DB := $(PNR_WORK)/$(if $(ECO_START_LEVEL),8_eco,7_eco).odb

PNR_SETTINGS := flow/load.tcl flow/settings/common.tcl flow/settings/floorplan.tcl $(FLOORPLAN_SETTINGS) $(SPARE_SETTINGS)
PNR_ENV = PNR_WORK=$(PNR_WORK) PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC) PNR_SHIFT_SDC=$(PNR_SHIFT_SDC) \
	PNR_FINAL=$(PNR_FINAL) PNR_BASE=$(PNR_BASE)
# Run one stage script: $(call pnr_run,LOG,SCRIPT)
define pnr_run
	@test -n "$(ROUTER)" || { echo "flow.mk: ROUTER names no router"; exit 1; }
	@mkdir -p $(PNR_WORK)
	@echo "flow: $(notdir $(1)) started, log in $(1).log"; start=$$(date +%s); \
	$(PNR_ENV) $(ROUTER) -log $(1).log $(2) > /dev/null \
		|| { tail -n 20 $(1).log; echo "flow: $(notdir $(1)) failed"; exit 1; }; \
	grep -E '^(floorplan|scan|pdn|base|place|spares|ir|congestion|cts|route|eco):' $(1).log || true; \
	echo "flow: $(notdir $(1)) took $$(( $$(date +%s) - start )) s"
endef

.PHONY: floorplan powergrid base-floorplan place cts route eco gds check-floorplan-case check-floorplan-spares-case layout-picture final-picture ir-estimate congestion paths

floorplan: $(PNR_WORK)/1_floorplan.odb
powergrid: $(PNR_WORK)/3_pdn.odb
place: $(PLACE_DEF) $(PLACE_NETLIST)

ifneq ($(ECO_START_LEVEL),)
# A metal-only ECO level has no floorplan or placement of its own
$(PNR_WORK)/1_floorplan.odb:
	@echo "flow: $(LEVEL) is a metal-only ECO on the routed layout of $(ECO_START_LEVEL), and has no floorplan of its own"
	@exit 1
else ifneq ($(PATCHED),)
# Take the frozen floorplan and grid from the base floorplan database, and
# compare the result with it item by item
$(PNR_WORK)/1_floorplan.odb: flow/final_floorplan.tcl $(PNR_BASE)/base_floorplan.def $(PNR_SETTINGS) \
		flow/settings/pdn.tcl $(PNR_NETLIST) scripts/compare_floorplans.tcl
	$(call pnr_run,$(basename $@),$<)
	@COMPARE_BASE=$(PNR_BASE)/base_floorplan.def COMPARE_FINAL=$(PNR_WORK)/1_floorplan.def \
		$(OPENROAD) -exit -no_init -log $(PNR_WORK)/1_compare.log scripts/compare_floorplans.tcl > /dev/null \
		|| { grep '^compare: FAIL' $(PNR_WORK)/1_compare.log; rm -f $@; echo "flow: the final floorplan differs from the base"; exit 1; }
	@grep '^compare: .* items differ' $(PNR_WORK)/1_compare.log

# Skip the power-grid stage, since the grid came with the base floorplan
$(PNR_WORK)/3_pdn.odb: $(PNR_WORK)/2_scan.odb
	@echo "flow: the grid is the base floorplan's, so $@ is a copy of $<"
	@cp $< $@

$(PNR_BASE)/base_floorplan.def:
	@echo "flow: $@ is missing; make base-floorplan writes it from the base revision"
	@exit 1
else
$(PNR_WORK)/1_floorplan.odb: flow/floorplan.tcl $(PNR_SETTINGS) $(PNR_NETLIST)
	$(call pnr_run,$(basename $@),$<)

$(PNR_WORK)/3_pdn.odb: flow/pdn.tcl $(PNR_WORK)/2_scan.odb flow/settings/pdn.tcl $(PNR_SETTINGS)
	$(call pnr_run,$(basename $@),$<)
endif

$(PNR_WORK)/2_scan.odb: flow/scan_swap.tcl $(PNR_WORK)/1_floorplan.odb $(PNR_SETTINGS)
	$(call pnr_run,$(basename $@),$<)

$(PNR_WORK)/4_place.odb $(PLACE_DEF) $(PLACE_NETLIST) &: flow/place.tcl $(PNR_WORK)/3_pdn.odb \
		flow/scan_stitch.tcl flow/settings/place.tcl $(if $(SPARE_SETTINGS),flow/spares.tcl) $(PNR_SETTINGS) $(PNR_SDC)
	$(call pnr_run,$(basename $@),$<)

# The final revision starts from this database: outline, pins, banks, keep-out,
# taps and grid, without the base revision's logic.
ifneq ($(PATCHED),)
base-floorplan:
	@echo "base-floorplan: a stage of the base revision; run it without LEVEL"
	@exit 1
else
base-floorplan: $(PNR_BASE)/base_floorplan.odb

$(PNR_BASE)/base_floorplan.odb: flow/base_floorplan.tcl $(PNR_WORK)/3_pdn.odb $(PNR_SETTINGS)
	$(call pnr_run,$(PNR_WORK)/3_base,$<)
endif

cts: $(PNR_WORK)/5_cts.odb
route: $(PNR_WORK)/6_route.odb
eco: $(PNR_WORK)/7_eco.odb
gds: $(FINAL_GDS)


$(PNR_WORK)/5_cts.odb: flow/cts.tcl $(PNR_WORK)/4_place.odb flow/scan_order.tcl flow/settings/cts.tcl \
		flow/settings/place.tcl $(PNR_SETTINGS) $(PNR_SDC) $(PNR_SHIFT_SDC)
	$(call pnr_run,$(basename $@),$<)

$(PNR_WORK)/6_route.odb: flow/route.tcl $(PNR_WORK)/5_cts.odb flow/write_final.tcl flow/settings/route.tcl \
		flow/settings/cts.tcl $(PNR_SETTINGS) $(PNR_SDC) $(PNR_SHIFT_SDC)
	$(call pnr_run,$(basename $@),$<)

# The ECO stage rewrites the final layout, netlist and DEF in $(PNR_FINAL).
$(PNR_WORK)/7_eco.odb: flow/eco.tcl $(PNR_WORK)/6_route.odb flow/write_final.tcl flow/settings/route.tcl \
		flow/settings/cts.tcl $(PNR_SETTINGS) $(PNR_SDC) $(PNR_SHIFT_SDC)
	$(call pnr_run,$(basename $@),$<)

# Stream the final DEF with the cells' own layouts
$(FINAL_GDS): flow/stream_gds.py $(LAYOUT_DB) flow/settings/common.tcl
	@echo "gds: streaming $(FINAL_DEF)"
	@FLOW_HOME=$(FLOW_HOME) $(KLAYOUT) -zz -r $< -rd def_=$(FINAL_DEF) -rd gds=$@ -rd settings=flow/settings/common.tcl \
		> $(PNR_WORK)/gds.log 2>&1 || { tail -n 20 $(PNR_WORK)/gds.log; echo "gds: failed"; exit 1; }
	@grep '^gds:' $(PNR_WORK)/gds.log

# Metal-only ECO level
# The edits of ECO_EDITS are made on the start level's routed database by
# reconnecting spare cells, the touched nets alone are routed with every other
# wire held, and the stage's database is checked by function against the
# start, and wire by wire: the nets whose wires differ must be the touched ones.
# The count of touched nets must equal the sign-off goal on nets_rerouted.
ifneq ($(ECO_START_LEVEL),)
ECO_START_WORK := $(PNR_WORK_$(ECO_START_LEVEL))
ECO_START_DB := $(ECO_START_WORK)/7_eco.odb
ECO_START_DEF := build/$(ECO_START_LEVEL)/final/$(TOP).def
ECO_STAGE := 8_eco
ECO_TOUCHED := $(PNR_WORK)/$(ECO_STAGE)_touched.txt
ECO_GOAL = $(shell $(PYTHON) -c 'import sys, tomllib; goals = tomllib.load(open("$(SIGNOFF_CONFIG)", "rb")).get("goal", []); \
	print(" ".join(str(goal["max"]) for goal in goals if goal.get("figure") == "nets_rerouted" and goal.get("min") == goal.get("max")))' 2>/dev/null)

# The start level's layout, brought up to date in its own make
$(ECO_START_DB) $(ECO_START_DEF) $(ECO_START_WORK)/scan_chains_tree.txt: FORCE
	@$(MAKE) --no-print-directory LEVEL=$(ECO_START_LEVEL) gds

$(LAYOUT_DB) $(FINAL_DEF) $(ECO_TOUCHED) &: flow/eco_stage.tcl flow/eco_route.tcl flow/settings/eco.tcl $(ECO_EDITS) \
		$(ECO_START_DB) $(ECO_START_DEF) $(PNR_SETTINGS) $(PNR_SDC) $(PNR_SHIFT_SDC) $(SIGNOFF_CONFIG) \
		scripts/compare_wires.py
	@test "$(words $(ECO_GOAL))" -eq 1 || { echo "eco: $(SIGNOFF_CONFIG) has no goal of one count (min = max) on nets_rerouted"; exit 1; }
	@mkdir -p $(PNR_WORK)
	@echo "flow: $(ECO_STAGE) started on $(ECO_START_DB), log in $(PNR_WORK)/$(ECO_STAGE).log"; start=$$(date +%s); \
	$(PNR_ENV) ECO_START=$(ECO_START_DB) ECO_EDITS=$(firstword $(ECO_EDITS)) ECO_STAGE=$(ECO_STAGE) \
		ECO_CHAINS=$(ECO_START_WORK)/scan_chains_tree.txt ECO_TOUCHED_GOAL=$(ECO_GOAL) \
		$(ROUTER) -log $(PNR_WORK)/$(ECO_STAGE).log flow/eco_stage.tcl > /dev/null \
		|| { grep -E '^eco' $(PNR_WORK)/$(ECO_STAGE).log | tail -n 30; tail -n 5 $(PNR_WORK)/$(ECO_STAGE).log; \
			rm -f $(LAYOUT_DB); echo "flow: $(ECO_STAGE) failed"; exit 1; }; \
	grep -E '^(eco1|eco_route): [^dc]' $(PNR_WORK)/$(ECO_STAGE).log; \
	echo "flow: $(ECO_STAGE) took $$(( $$(date +%s) - start )) s"
	@echo "eco: checking the edit by function against $(ECO_START_DB)"
	@ECO1_CHECK_MODE=reference ECO1_CHECK_DB=$(ECO_START_DB) ECO1_CHECK_REFERENCE=$(PNR_WORK)/reference.txt \
		PNR_WORK=$(PNR_WORK) $(ROUTER) -log $(PNR_WORK)/check_reference.log flow/eco1_check.tcl > /dev/null \
		|| { tail -n 20 $(PNR_WORK)/check_reference.log; rm -f $(LAYOUT_DB); echo "eco: the reference failed"; exit 1; }
	@ECO1_CHECK_MODE=edited ECO1_CHECK_DB=$(LAYOUT_DB) ECO1_CHECK_REFERENCE=$(PNR_WORK)/reference.txt \
		ECO1_CHAINS=$(PNR_WORK)/scan_chains_tree.txt PNR_WORK=$(PNR_WORK) \
		$(ROUTER) -log $(PNR_WORK)/check_edited.log flow/eco1_check.tcl > /dev/null \
		|| { grep '^eco1: ' $(PNR_WORK)/check_edited.log | head -n 20; rm -f $(LAYOUT_DB); echo "eco: the function check failed"; exit 1; }
	@grep -E '^eco1: .*(fail|passed|check)' $(PNR_WORK)/check_edited.log | tail -n 8
	@$(PYTHON) scripts/compare_wires.py $(ECO_START_DEF) $(FINAL_DEF) --expect $(ECO_TOUCHED) \
		--list $(PNR_WORK)/rerouted.txt || { rm -f $(LAYOUT_DB); exit 1; }
endif

# Estimate the static drop of the grid from the bumps, without a workload
ir-estimate: flow/ir_estimate.tcl $(PNR_WORK)/4_place.odb flow/settings/pdn.tcl
	$(call pnr_run,$(PNR_WORK)/ir_estimate,$<)

# Route the placed design globally to see its congestion
congestion: flow/congestion.tcl $(PNR_WORK)/4_place.odb flow/settings/route.tcl
	$(call pnr_run,$(PNR_WORK)/congestion,$<)

# Show that the floorplan check fails on a pin moved to the east edge, and on nothing else
# that the unedited layout passes
CASE_DIR = $(PNR_WORK)/cases
check-floorplan-case: $(PLACE_DEF)
	@mkdir -p $(CASE_DIR)
	CHECK_DEF=$< CASE_DEF=$(CASE_DIR)/east_pin.def $(OPENROAD) -exit -no_init tests/cases/east_pin.tcl
	@CHECK_DEF=$< $(OPENROAD) -exit -no_init -log $(CASE_DIR)/check_unedited.log scripts/check_floorplan.tcl \
		> /dev/null || true
	@if CHECK_DEF=$(CASE_DIR)/east_pin.def $(OPENROAD) -exit -no_init \
			-log $(CASE_DIR)/check_east_pin.log scripts/check_floorplan.tcl > /dev/null; then \
		echo "check-floorplan-case: the check passed a pin on the east edge"; exit 1; \
	fi
	@grep -c '^check_floorplan: ' $(CASE_DIR)/check_unedited.log > /dev/null || \
		{ echo "check-floorplan-case: the check did not run on the unedited layout"; exit 1; }
	@grep '^check_floorplan: FAIL' $(CASE_DIR)/check_unedited.log | sort > $(CASE_DIR)/fails_unedited.txt || true
	@grep '^check_floorplan: FAIL' $(CASE_DIR)/check_east_pin.log | sort > $(CASE_DIR)/fails_east_pin.txt || true
	@comm -13 $(CASE_DIR)/fails_unedited.txt $(CASE_DIR)/fails_east_pin.txt > $(CASE_DIR)/fails_new.txt
	@cat $(CASE_DIR)/fails_new.txt
	@test "$$(wc -l < $(CASE_DIR)/fails_new.txt)" -eq 1 && \
		grep -q "FAIL pin edges: .* 1 east; 1 misplaced (lookup_valid on east)" $(CASE_DIR)/fails_new.txt || \
		{ echo "check-floorplan-case: the edit did not add exactly the east pin failure"; exit 1; }
	@echo "check-floorplan-case: the check failed on the east pin, as it must"

# Show that the floorplan check fails on a spare input cut from its tie, and on
# nothing else that the unedited layout passes
check-floorplan-spares-case: $(PLACE_DEF)
	@test -n "$(SPARE_SETTINGS)" || { echo "check-floorplan-spares-case: $(LEVEL) has no spare cells"; exit 1; }
	@mkdir -p $(CASE_DIR)
	CHECK_DEF=$< CASE_DEF=$(CASE_DIR)/spare_untied.def $(OPENROAD) -exit -no_init tests/cases/spare_untied.tcl
	@CHECK_DEF=$< $(OPENROAD) -exit -no_init -log $(CASE_DIR)/check_unedited.log scripts/check_floorplan.tcl \
		> /dev/null || true
	@if CHECK_DEF=$(CASE_DIR)/spare_untied.def $(OPENROAD) -exit -no_init \
			-log $(CASE_DIR)/check_spare_untied.log scripts/check_floorplan.tcl > /dev/null; then \
		echo "check-floorplan-spares-case: the check passed an untied spare input"; exit 1; \
	fi
	@grep '^check_floorplan: FAIL' $(CASE_DIR)/check_unedited.log | sort > $(CASE_DIR)/fails_unedited.txt || true
	@grep '^check_floorplan: FAIL' $(CASE_DIR)/check_spare_untied.log | sort > $(CASE_DIR)/fails_spare_untied.txt || true
	@comm -13 $(CASE_DIR)/fails_unedited.txt $(CASE_DIR)/fails_spare_untied.txt > $(CASE_DIR)/fails_new.txt
	@cat $(CASE_DIR)/fails_new.txt
	@test "$$(wc -l < $(CASE_DIR)/fails_new.txt)" -eq 1 && \
		grep -q "FAIL spare cells: .*g3_nand2_0/A is not tied low" $(CASE_DIR)/fails_new.txt || \
		{ echo "check-floorplan-spares-case: the edit did not add exactly the spare failure"; exit 1; }
	@echo "check-floorplan-spares-case: the check failed on the untied spare input, as it must"

# Draw the final layout as it stands, without building it
final-picture:
	$(call draw_picture,$(FINAL_DEF),$(PNR_WORK)/final_layout.png,$(PNR_WORK)/picture,$(LEVEL) final layout)

# Draw the placed layout for the README
layout-picture: $(PLACE_DEF)
	$(call draw_picture,$<,$(PNR_WORK)/layout.png,$(PNR_WORK)/picture,$(LEVEL) placed layout)

# Sort the worst setup paths at the slow corner by unit and by kind
# PATHS_DB names another stage's database, placed ones on estimated wires.
PATHS_DB ?= $(PNR_WORK)/4_place.odb
PATHS_OUT ?= $(PNR_WORK)/reports/worst_paths.csv
paths: scripts/worst_paths.tcl
	@mkdir -p $(dir $(PATHS_OUT))
	@PATHS_DB=$(PATHS_DB) PATHS_SDC=$(PNR_SDC) PATHS_OUT=$(PATHS_OUT) $(ROUTER) scripts/worst_paths.tcl \
		> $(basename $(PATHS_OUT)).log 2>&1 || { tail -n 20 $(basename $(PATHS_OUT)).log; exit 1; }
	@grep -E '^(paths|kind):' $(basename $(PATHS_OUT)).log

# Find the mask point of the first metal-only ECO on the final revision's
# routed layout, and the factors of its STATUS edit, by query
ECO1_DB ?= $(PNR_WORK)/7_eco.odb
ECO1_WORK ?= $(BUILD)/eco1
.PHONY: eco1-map
eco1-map: flow/eco1_report.tcl flow/eco1_map.tcl
	@test -f $(ECO1_DB) || { echo "eco1-map: $(ECO1_DB) is missing"; exit 1; }
	@mkdir -p $(ECO1_WORK)
	@echo "eco1-map: reading $(ECO1_DB), log in $(ECO1_WORK)/map.log"
	@ECO1_DB=$(ECO1_DB) PNR_WORK=$(ECO1_WORK) $(ROUTER) -log $(ECO1_WORK)/map.log flow/eco1_report.tcl > /dev/null \
		|| { tail -n 20 $(ECO1_WORK)/map.log; echo "eco1-map: failed"; exit 1; }
	@grep '^eco1:' $(ECO1_WORK)/map.log > $(ECO1_WORK)/map.txt
	@grep -E '^eco1: (== |[0-9]+ |root |block flag net|REVISION|for STATUS)' $(ECO1_WORK)/map.txt

# Map the first ECO on a scratch copy with trial spare groups and time it on
# estimated wires; ECO1_BUFFER_AT=fanout puts the mask buffer at the gates
ECO1_SPEF ?= $(PNR_WORK)/carmine_btb.spef
.PHONY: eco1-trial
eco1-trial: flow/eco1_trial.tcl flow/eco1_map.tcl $(ECO1_WORK)/map.txt
	@test -f $(ECO1_SPEF) || { echo "eco1-trial: $(ECO1_SPEF) is missing"; exit 1; }
	@echo "eco1-trial: scratch copy of $(ECO1_DB), log in $(ECO1_WORK)/trial.log"
	@ECO1_DB=$(ECO1_DB) ECO1_SPEF=$(ECO1_SPEF) ECO1_MAP=$(ECO1_WORK)/map.txt PNR_SDC=$(PNR_SDC) PNR_WORK=$(ECO1_WORK) \
		$(ROUTER) -log $(ECO1_WORK)/trial.log flow/eco1_trial.tcl > /dev/null \
		|| { tail -n 20 $(ECO1_WORK)/trial.log; echo "eco1-trial: failed"; exit 1; }
	@grep -E '^eco1: ' $(ECO1_WORK)/trial.log

# Apply the registered match to a routed database with spare groups, check
# the edit by function against the database before it, and time it with
# estimated parasitics on the touched nets
ECO1_CHAINS ?= $(PNR_WORK)/scan_chains_tree.txt
ECO1_EDIT ?= $(ECO1_WORK)/edit
ECO1_EDIT_SCRIPTS := flow/eco1_apply.tcl flow/eco1_edit.tcl flow/eco1_map.tcl
ECO1_EDIT_ENV = PNR_SDC=$(PNR_SDC) PNR_SHIFT_SDC=$(PNR_SHIFT_SDC)
.PHONY: eco1-edit eco1-edit-bad
eco1-edit: $(ECO1_EDIT_SCRIPTS) flow/eco1_check.tcl flow/eco1_timing.tcl scripts/spef_without_nets.py $(PNR_SDC) $(PNR_SHIFT_SDC)
	@for input in $(ECO1_DB) $(ECO1_CHAINS) $(ECO1_SPEF); do \
		test -f $$input || { echo "eco1-edit: $$input is missing"; exit 1; }; done
	@mkdir -p $(ECO1_EDIT)
	@echo "eco1-edit: editing $(ECO1_DB), log in $(ECO1_EDIT)/apply.log"
	@ECO1_DB=$(ECO1_DB) ECO1_CHAINS=$(ECO1_CHAINS) ECO1_SPEF=$(ECO1_SPEF) PNR_WORK=$(ECO1_EDIT) $(ECO1_EDIT_ENV) \
		$(ROUTER) -log $(ECO1_EDIT)/apply.log flow/eco1_apply.tcl > /dev/null \
		|| { tail -n 20 $(ECO1_EDIT)/apply.log; echo "eco1-edit: the edit failed"; exit 1; }
	@grep '^eco1: ' $(ECO1_EDIT)/apply.log
	@echo "eco1-edit: recording the reference from $(ECO1_DB)"
	@ECO1_CHECK_MODE=reference ECO1_CHECK_DB=$(ECO1_DB) ECO1_CHECK_REFERENCE=$(ECO1_EDIT)/reference.txt PNR_WORK=$(ECO1_EDIT) \
		$(ROUTER) -log $(ECO1_EDIT)/reference.log flow/eco1_check.tcl > /dev/null \
		|| { tail -n 20 $(ECO1_EDIT)/reference.log; echo "eco1-edit: the reference failed"; exit 1; }
	@echo "eco1-edit: checking the edited database by function"
	@ECO1_CHECK_MODE=edited ECO1_CHECK_DB=$(ECO1_EDIT)/eco1.odb ECO1_CHECK_REFERENCE=$(ECO1_EDIT)/reference.txt \
		ECO1_CHAINS=$(ECO1_EDIT)/scan_chains_eco1.txt PNR_WORK=$(ECO1_EDIT) \
		$(ROUTER) -log $(ECO1_EDIT)/check.log flow/eco1_check.tcl > /dev/null \
		|| { grep '^eco1: ' $(ECO1_EDIT)/check.log | head -n 20; tail -n 3 $(ECO1_EDIT)/check.log; echo "eco1-edit: the check failed"; exit 1; }
	@grep '^eco1: ' $(ECO1_EDIT)/check.log
	@echo "eco1-edit: timing with estimated parasitics on the touched nets"
	@$(PYTHON) scripts/spef_without_nets.py $(ECO1_SPEF) $(ECO1_EDIT)/touched_nets.txt $(ECO1_EDIT)/untouched.spef
	@ECO1_TIMING_DB=$(ECO1_EDIT)/eco1.odb ECO1_TIMING_SPEF=$(ECO1_EDIT)/untouched.spef PNR_WORK=$(ECO1_EDIT) $(ECO1_EDIT_ENV) \
		$(ROUTER) -log $(ECO1_EDIT)/timing.log flow/eco1_timing.tcl > /dev/null \
		|| { tail -n 20 $(ECO1_EDIT)/timing.log; echo "eco1-edit: timing failed"; exit 1; }
	@grep '^eco1: ' $(ECO1_EDIT)/timing.log

# Break the edit on purpose and see the function check fail
eco1-edit-bad: $(ECO1_EDIT_SCRIPTS) flow/eco1_check.tcl
	@test -f $(ECO1_EDIT)/reference.txt || { echo "eco1-edit-bad: run make eco1-edit first"; exit 1; }
	@mkdir -p $(ECO1_EDIT)_bad
	@ECO1_BREAK=1 ECO1_DB=$(ECO1_DB) ECO1_CHAINS=$(ECO1_CHAINS) ECO1_SPEF=$(ECO1_SPEF) PNR_WORK=$(ECO1_EDIT)_bad $(ECO1_EDIT_ENV) \
		$(ROUTER) -log $(ECO1_EDIT)_bad/apply.log flow/eco1_apply.tcl > /dev/null \
		|| { tail -n 20 $(ECO1_EDIT)_bad/apply.log; echo "eco1-edit-bad: the edit failed"; exit 1; }
	@grep '^eco1: BROKEN' $(ECO1_EDIT)_bad/apply.log
	@if ECO1_CHECK_MODE=edited ECO1_CHECK_DB=$(ECO1_EDIT)_bad/eco1.odb ECO1_CHECK_REFERENCE=$(ECO1_EDIT)/reference.txt \
		ECO1_CHAINS=$(ECO1_EDIT)_bad/scan_chains_eco1.txt PNR_WORK=$(ECO1_EDIT)_bad \
		$(ROUTER) -log $(ECO1_EDIT)_bad/check.log flow/eco1_check.tcl > /dev/null; then \
		echo "eco1-edit-bad: the check passed a broken edit"; exit 1; fi
	@grep -E '^eco1: (FAIL|.* fail|check of)' $(ECO1_EDIT)_bad/check.log | head -n 6
	@echo "eco1-edit-bad: the check failed on the broken edit, as it must"
