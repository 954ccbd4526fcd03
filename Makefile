# carmine-btb build

TOP := carmine_btb
FINAL_LEVEL := carmine_btb_final
FAST_LEVEL := carmine_btb_fast
COMPACT_LEVEL := carmine_btb_compact
COMPACT_FINAL_LEVEL := carmine_btb_compact_final
ECO_LEVEL := carmine_btb_final_eco1
LEVELS := $(TOP) $(FINAL_LEVEL) $(FAST_LEVEL) $(COMPACT_LEVEL) $(COMPACT_FINAL_LEVEL) $(ECO_LEVEL)
# levels whose layout is a metal-only ECO on another level's routed layout,
# with no floorplan or placement of their own
SOURCE_LEVELS := $(ECO_LEVEL)
LEVEL ?= $(TOP)
BUILD := build/$(LEVEL)
THREADS := 4
PYTHON ?= python3
SIGNOFF ?= signoff

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: all synth floorplan place equivalence early check-floorplan check-floorplan-routed check-floorplan-routed-case bench model ci signoff signoff-level copy \
	compare-floorplans compare-floorplans-case clean FORCE

# Each level is built with LEVEL set to its name: the base revision
# (carmine_btb, the default), the final one (carmine_btb_final, also through
# the final-TARGET names below), the final one's fast speed grade
# (carmine_btb_fast, also through fast-TARGET), and the compact derivative's
# base and final revisions in the smaller outline (carmine_btb_compact and
# carmine_btb_compact_final, through compact-TARGET and compact-final-TARGET).
# The final revision's first ECO stepping (carmine_btb_final_eco1, through
# final-eco1-TARGET) builds its sources here: the copy, synthesis and the bench.
# The top module is carmine_btb in all six.
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL is $(LEVEL), not one of $(LEVELS))
endif

# The final revision and the fast speed grade are patched copies of the base
# sources on the base revision's frozen floorplan. Each patch applies on top of
# the ones before it: the fast speed grade's and the ECO stepping's on the
# final revision's, which the compact final revision takes alone.
PATCHES_$(FINAL_LEVEL) := eco/$(FINAL_LEVEL).patch
PATCHES_$(FAST_LEVEL) := eco/$(FINAL_LEVEL).patch eco/$(FAST_LEVEL).patch
PATCHES_$(COMPACT_FINAL_LEVEL) := eco/$(FINAL_LEVEL).patch
PATCHES_$(ECO_LEVEL) := eco/$(FINAL_LEVEL).patch eco/$(ECO_LEVEL).patch
PATCHED_LEVELS := $(FINAL_LEVEL) $(FAST_LEVEL) $(COMPACT_FINAL_LEVEL) $(ECO_LEVEL)
PATCHED := $(filter $(LEVEL),$(PATCHED_LEVELS))

# Level whose floorplan database a patched level starts from, and whose
# floorplan it keeps
BASE_OF_$(FINAL_LEVEL) := $(TOP)
BASE_OF_$(FAST_LEVEL) := $(TOP)
BASE_OF_$(COMPACT_FINAL_LEVEL) := $(COMPACT_LEVEL)
BASE_OF_$(ECO_LEVEL) := $(TOP)
BASE_LEVEL := $(or $(BASE_OF_$(LEVEL)),$(LEVEL))

# The compact base reads the base revision's sources and design list unchanged,
# so it takes its netlist from that level's synthesis.
SYNTH_LEVEL_$(COMPACT_LEVEL) := $(TOP)
SYNTH_LEVEL := $(or $(SYNTH_LEVEL_$(LEVEL)),$(LEVEL))

# Floorplan figures: the released outline in flow/settings/floorplan.tcl, with
# the compact outline's figures read over them for the compact levels. Every
# layout script and check reads the file named here.
FLOORPLAN_SETTINGS_$(COMPACT_LEVEL) := flow/settings/floorplan_compact.tcl
FLOORPLAN_SETTINGS_$(COMPACT_FINAL_LEVEL) := flow/settings/floorplan_compact.tcl
export FLOORPLAN_SETTINGS := $(FLOORPLAN_SETTINGS_$(LEVEL))

# Spare-cell groups: the final revision's layout has them, placed and fixed
# ahead of global placement (flow/spares.tcl), with the settings named here,
# and the ECO stepping keeps them
SPARE_SETTINGS_$(FINAL_LEVEL) := flow/settings/spares.tcl
SPARE_SETTINGS_$(ECO_LEVEL) := flow/settings/spares.tcl
export SPARE_SETTINGS := $(SPARE_SETTINGS_$(LEVEL))

# The ECO stepping's layout is its edits on the final revision's routed
# layout, made in metal alone by the ECO stage (flow/flow.mk)
ECO_OF_$(ECO_LEVEL) := $(FINAL_LEVEL)
ECO_EDITS_$(ECO_LEVEL) := flow/eco1.tcl flow/eco1_map.tcl flow/eco1_edit.tcl flow/eco1_check.tcl
ECO_START_LEVEL := $(ECO_OF_$(LEVEL))
ECO_EDITS := $(ECO_EDITS_$(LEVEL))

# Supply feed points of each outline, which the grid stage writes and the
# sign-off configurations repeat
POWER_SOURCES := flow/power_sources$(if $(FLOORPLAN_SETTINGS),_compact).toml

# layout work folder of each level
PNR_WORK_$(TOP) := build/pnr_work
PNR_WORK_$(FINAL_LEVEL) := build/pnr_final
PNR_WORK_$(FAST_LEVEL) := build/pnr_fast
PNR_WORK_$(COMPACT_LEVEL) := build/pnr_compact
PNR_WORK_$(COMPACT_FINAL_LEVEL) := build/pnr_compact_final
PNR_WORK_$(ECO_LEVEL) := build/pnr_final_eco1
PNR_BASE := build/$(BASE_LEVEL)/base

# Content stamp of a stage: $(call content_stamp,STAGE,FILES,TEXT)
# The stamp is rewritten only when the hash of its files and text changes, so
# a stage is redone on a change of content and never on a new date alone. Each
# run hashes into a file of its own, because the levels' makes run side by side.
define content_stamp
$(BUILD)/$(1)/inputs.sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$$$(mktemp $$@.XXXXXX); { sha256sum $(2); echo '$(3)'; } > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "$(1): inputs changed"; fi
endef

# Copy the sources for a patched level and apply its patches
# The copy is redone when a patch or any copied file changes in content. Make
# reads the file list of the copy's design.json from design.mk, so it builds
# that file first and then starts again.
PATCHED_SOURCE := build/$(LEVEL)/src
LEVEL_PATCHES := $(PATCHES_$(LEVEL))
ifneq ($(PATCHED),)
DESIGN_JSON := $(BUILD)/design.json
COPIED := design.json $(sort $(shell find rtl model tb tests -type f 2>/dev/null))
$(eval $(call content_stamp,copy,$(LEVEL_PATCHES) scripts/copy_design.py $(COPIED),))

$(BUILD)/design.mk: $(BUILD)/copy/inputs.sha256 $(if $(wildcard $(PATCHED_SOURCE)/design.json),,FORCE)
	@echo "copy: rtl, model, tb, tests and design.json to $(PATCHED_SOURCE), patched with $(LEVEL_PATCHES)"
	@rm -rf $(PATCHED_SOURCE) $(DESIGN_JSON) && mkdir -p $(PATCHED_SOURCE)
	@cp -r rtl model tb tests design.json $(PATCHED_SOURCE)/
	@for patch in $(LEVEL_PATCHES); do \
		patch -p1 -d $(PATCHED_SOURCE) --no-backup-if-mismatch -r - < $$patch > $(BUILD)/copy/patch.log \
			|| { cat $(BUILD)/copy/patch.log; echo "copy: $$patch does not apply"; exit 1; }; \
	done
	@$(PYTHON) scripts/copy_design.py $(PATCHED_SOURCE) $(PATCHED_SOURCE)/design.json $(DESIGN_JSON) $@ \
		+cases=$(PATCHED_SOURCE)/tests/cases

include $(BUILD)/design.mk
RTL_LIST := $(DESIGN_JSON)
else
DESIGN_JSON := design.json

# RTL file list and include folders from design.json, else from rtl/files.f
design_field = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open("design.json")).get(sys.argv[1]) or []))' $(1) 2>/dev/null)
ifneq ($(wildcard design.json),)
RTL_LIST := design.json
RTL_FILES := $(call design_field,files)
RTL_INCLUDES := $(call design_field,inc)
else
RTL_LIST := rtl/files.f
RTL_FILES := $(shell sed -e 's/\#.*//' -e '/^+incdir+/d' rtl/files.f 2>/dev/null)
RTL_INCLUDES := $(patsubst +incdir+%,%,$(shell grep '^+incdir+' rtl/files.f 2>/dev/null))
endif
endif

# constraints of the level
# The final revision reads its own crossings after the base revision's
# constraints. Synthesis and the layout read one file a mode, so the two are
# joined under build/, and the copy is rewritten only when its content changes.
# The fast speed grade has constraints of its own at its period, one file a
# mode. The compact levels read the released revisions' constraints, which
# name no position in the outline, and the ECO stepping the final revision's.
ifneq ($(filter $(LEVEL),$(FINAL_LEVEL) $(COMPACT_FINAL_LEVEL) $(ECO_LEVEL)),)
FUNC_SDC := $(BUILD)/constraints/func.sdc
SHIFT_SDC := $(BUILD)/constraints/shift.sdc

$(BUILD)/constraints/%.sdc: constraints/%.sdc constraints/%_final.sdc FORCE
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX); cat constraints/$*.sdc constraints/$*_final.sdc > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "constraints: $@ joined"; fi
else ifeq ($(LEVEL),$(FAST_LEVEL))
FUNC_SDC := constraints/func_fast.sdc
SHIFT_SDC := constraints/shift_fast.sdc
else
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
endif

include tools/tools.mk

all: place

# synthesis
SYNTH_DIR := build/$(SYNTH_LEVEL)/synth
SYNTH_RUN := $(SYNTH_DIR)/run
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
PNR_NETLIST := $(SYNTH_NETLIST)
ifneq ($(SYNTH_LEVEL),$(LEVEL))
# A compact level's netlist is its released level's, brought up to date there
$(SYNTH_DIR)/synth.done: FORCE
	@$(MAKE) --no-print-directory LEVEL=$(SYNTH_LEVEL) synth
else
SYNTH_INPUTS := $(RTL_LIST) $(RTL_FILES) $(foreach dir,$(RTL_INCLUDES),$(wildcard $(dir)/*)) \
	$(FUNC_SDC) tools/synth.tcl tools/tools.mk
$(eval $(call content_stamp,synth,$(SYNTH_INPUTS),$(SYNTHESIS_VERSION) $(THREADS)))

# The netlist is replaced only when its content changes, so that the layout
# stages, which go by file dates, are not redone for an identical netlist.
$(SYNTH_DIR)/synth.done: $(SYNTH_DIR)/inputs.sha256 $(if $(wildcard $(SYNTH_NETLIST)),,FORCE)
	@test -n "$(RTL_FILES)" || { echo "synthesis: $(RTL_LIST) names no RTL files"; exit 1; }
	$(run_synthesis)
	@if cmp -s $(SYNTH_RUN)/$(TOP).v $(SYNTH_NETLIST); then \
		echo "synthesis: netlist unchanged"; \
	else \
		cp $(SYNTH_RUN)/$(TOP).v $(SYNTH_NETLIST); echo "synthesis: new netlist $(SYNTH_NETLIST)"; \
	fi
	@touch $@
endif

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.done ;

synth: $(SYNTH_NETLIST)

# floorplan and placement
-include flow/flow.mk
-include flow/eco_trial.mk
PLACE_DIR ?= $(BUILD)/place
PLACE_DEF ?= $(PLACE_DIR)/$(TOP).def
PLACE_NETLIST ?= $(PLACE_DIR)/$(TOP).v
OPENROAD ?= openroad

ifeq ($(wildcard flow/flow.mk),)
floorplan place $(PLACE_DEF) $(PLACE_NETLIST):
	@echo "$@: flow/flow.mk is not in this checkout, so the layout stages can't run"
	@exit 1
endif

# equivalence of the last placed netlist to the RTL
EQUIV_DIR := $(BUILD)/equivalence
equivalence: $(PLACE_NETLIST) $(SYNTH_NETLIST)
	$(call run_equivalence,$(PLACE_NETLIST))

# Sign-off configuration and result folders of the level
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
LEVEL_SUFFIX := $(if $(filter $(LEVEL),$(TOP)),,-$(subst _,-,$(patsubst $(TOP)_%,%,$(LEVEL))))

# constraints and taps on the placed design
early: $(PLACE_DEF) $(DESIGN_JSON)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(PLACE_DEF) $(if $(LEVEL_SUFFIX),--out build/signoff$(LEVEL_SUFFIX)-early)

# floorplan and scan targets on the placed design, and on the routed one
check-floorplan: $(PLACE_DEF)
	CHECK_DEF=$(PLACE_DEF) CHECK_LEVEL=$(LEVEL) $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

check-floorplan-routed:
	@test -s $(FINAL_DEF) || { echo "check-floorplan-routed: $(FINAL_DEF) is missing"; exit 1; }
	CHECK_DEF=$(FINAL_DEF) CHECK_LEVEL=$(LEVEL) CHECK_ROUTED=1 $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# Show that the routed check fails on a layout outside the compact final
# revision's window: the compact base's routed layout, held to that window
WINDOW_CASE_DEF := build/$(COMPACT_LEVEL)/final/$(TOP).def
check-floorplan-routed-case:
	@test -s $(WINDOW_CASE_DEF) || { echo "check-floorplan-routed-case: $(WINDOW_CASE_DEF) is missing"; exit 1; }
	@mkdir -p build/compare
	@if CHECK_DEF=$(WINDOW_CASE_DEF) CHECK_LEVEL=$(COMPACT_FINAL_LEVEL) CHECK_ROUTED=1 FLOORPLAN_SETTINGS=$(FLOORPLAN_SETTINGS_$(COMPACT_LEVEL)) \
			$(OPENROAD) -exit -no_init -log build/compare/window_case.log scripts/check_floorplan.tcl > /dev/null; then \
		echo "check-floorplan-routed-case: the check passed a layout outside the window"; exit 1; \
	fi
	@grep '^check_floorplan: FAIL' build/compare/window_case.log
	@test "$$(grep -c '^check_floorplan: FAIL' build/compare/window_case.log)" -eq 1 && \
		grep -q '^check_floorplan: FAIL utilization window' build/compare/window_case.log || \
		{ echo "check-floorplan-routed-case: the check did not fail on the window alone"; exit 1; }
	@echo "check-floorplan-routed-case: the check failed on the utilization window, as it must"

# testbench, design checks, coverage and mutants on the RTL
bench: $(DESIGN_JSON)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants \
		--out build/signoff$(LEVEL_SUFFIX)-bench

# protocol models, outside CI
model:
	$(MAKE) -C murphi

# Build a target of another level: make final-TARGET, fast-TARGET,
# compact-TARGET, compact-final-TARGET or final-eco1-TARGET. For a patched
# level, the layout targets first bring up to date the base floorplan that it
# starts from. Note that final-picture is the base revision's own.
SOURCE_TARGETS := copy synth bench bench-broken walk-reset-sim clean
define level_targets
$(1)-%:
	@case " $$(SOURCE_TARGETS) " in *" $$* "*) ;; \
		*) $(if $(BASE_OF_$(2)),$$(MAKE) --no-print-directory LEVEL=$(BASE_OF_$(2)) base-floorplan,true) ;; esac
	@$$(MAKE) --no-print-directory LEVEL=$(2) $$*
endef
$(eval $(call level_targets,final,$(FINAL_LEVEL)))
$(eval $(call level_targets,fast,$(FAST_LEVEL)))
$(eval $(call level_targets,compact,$(COMPACT_LEVEL)))
$(eval $(call level_targets,compact-final,$(COMPACT_FINAL_LEVEL)))
$(eval $(call level_targets,final-eco1,$(ECO_LEVEL)))

ifneq ($(PATCHED),)
copy: $(BUILD)/design.mk
endif

# Compare the frozen floorplan of each level in COMPARED_LEVELS with that of the
# level it starts from, placed and, once both exist, final
placed_layout = $(PNR_WORK_$(1))/4_place.def
final_layout = build/$(1)/final/$(TOP).def
FLOORPLAN_LEVELS := $(filter-out $(SOURCE_LEVELS),$(PATCHED_LEVELS))
COMPARED_LEVELS ?= $(FLOORPLAN_LEVELS)
COMPARE_DIR := build/compare
rparen := )
compare_run = COMPARE_BASE=$(1) COMPARE_FINAL=$(2) $(OPENROAD) -exit -no_init -log $(COMPARE_DIR)/$(3).log \
	scripts/compare_floorplans.tcl > /dev/null; status=$$?; grep '^compare: [PF]' $(COMPARE_DIR)/$(3).log; \
	grep '^compare: .* items differ' $(COMPARE_DIR)/$(3).log || echo "compare: $(3) did not finish"

compare-floorplans:
	@mkdir -p $(COMPARE_DIR)
	@$(foreach level,$(COMPARED_LEVELS),test -n "$(BASE_OF_$(level))" || \
		{ echo "compare-floorplans: $(level) is no frozen level"; exit 1; }; )
	@for file in $(foreach level,$(COMPARED_LEVELS),$(call placed_layout,$(BASE_OF_$(level))) $(call placed_layout,$(level))); do \
		test -f $$file || { echo "compare-floorplans: $$file is missing; make place and the level-TARGET place targets write it"; exit 1; }; \
	done
	@placed_of() { case $$1 in $(foreach level,$(LEVELS),$(level)$(rparen) echo $(call placed_layout,$(level)) ;;) esac; }; \
	failed=""; \
	for pair in $(foreach level,$(COMPARED_LEVELS),$(BASE_OF_$(level)):$(level)); do \
		base=$${pair%%:*}; level=$${pair#*:}; name=$${level#$(TOP)_}; \
		echo "compare-floorplans: placed layouts of $$base and $$level"; \
		$(call compare_run,$$(placed_of $$base),$$(placed_of $$level),placed_$$name); \
		[ $$status -eq 0 ] || failed=1; \
		if [ -f build/$$base/final/$(TOP).def ] && [ -f build/$$level/final/$(TOP).def ]; then \
			echo "compare-floorplans: final layouts of $$base and $$level"; \
			$(call compare_run,build/$$base/final/$(TOP).def,build/$$level/final/$(TOP).def,final_$$name); \
			[ $$status -eq 0 ] || failed=1; \
		else \
			echo "compare-floorplans: the final layouts of $$base and $$level were not compared, since one is not built"; \
		fi; \
	done; \
	[ -z "$$failed" ]

# Show that the comparison fails on a final layout with one bank moved by one site
compare-floorplans-case:
	@mkdir -p $(COMPARE_DIR)
	MOVE_DEF=$(call placed_layout,$(FINAL_LEVEL)) MOVE_BANK=3 MOVED_DEF=$(COMPARE_DIR)/moved_bank.def \
		$(OPENROAD) -exit -no_init -log $(COMPARE_DIR)/moved_bank_edit.log tests/cases/moved_bank.tcl > /dev/null \
		|| { tail -n 5 $(COMPARE_DIR)/moved_bank_edit.log; exit 1; }
	@grep '^moved_bank:' $(COMPARE_DIR)/moved_bank_edit.log
	@{ $(call compare_run,$(call placed_layout,$(TOP)),$(COMPARE_DIR)/moved_bank.def,moved_bank); } > /dev/null; \
	if [ $$status -eq 0 ]; then echo "compare-floorplans-case: the comparison passed a moved bank"; exit 1; fi
	@grep '^compare: FAIL' $(COMPARE_DIR)/moved_bank.log
	@test "$$(grep -c '^compare: FAIL' $(COMPARE_DIR)/moved_bank.log)" -eq 1 && \
		grep -q '^compare: FAIL bank g_bank\\\[3\\\]' $(COMPARE_DIR)/moved_bank.log || \
		{ echo "compare-floorplans-case: the comparison did not fail on bank 3 alone"; exit 1; }
	@echo "compare-floorplans-case: the comparison failed on the moved bank, as it must"

# Every check of a landing, for the five levels and the ECO stepping's sources side by side
ci:
	@MAKE="$(MAKE)" BASE_LEVEL=$(TOP) FINAL_LEVEL=$(FINAL_LEVEL) FAST_LEVEL=$(FAST_LEVEL) \
		COMPACT_LEVEL=$(COMPACT_LEVEL) COMPACT_FINAL_LEVEL=$(COMPACT_FINAL_LEVEL) ECO_LEVEL=$(ECO_LEVEL) \
		bash scripts/ci.sh

# Whole sign-off of the levels in SIGNOFF_LEVELS (all six by default) side
# by side, on the streamed layouts after the ECO, each with its own checks,
# then the comparison of the layouts. The base floorplans that the patched
# levels start from are built first, and then the layouts that a metal-only
# ECO level starts from, so that no two makes build one layout. The layouts of
# bases that are compared but not signed off are built after the runs. Each level's
# output goes to build/signoff-logs/LEVEL.log and is printed when it ends.
# SIGNOFF_FLAGS is passed to each sign-off run (for example --record or
# --release), and SIGNOFF_PARALLEL levels run at a time. With SIGNOFF_DRY=1
# the builds, sign-off runs and checks are printed, not run.
SIGNOFF_FLAGS ?=
SIGNOFF_LEVELS ?= $(LEVELS)
SIGNOFF_LOGS := build/signoff-logs
# Levels signed off at once: each run holds up to about 12 GB at four threads,
# so more than three at a time do not fit in 47 GB
SIGNOFF_PARALLEL ?= 3
SIGNOFF_BASES := $(sort $(foreach level,$(SIGNOFF_LEVELS),$(or $(BASE_OF_$(level)),$(level))))
SIGNOFF_ECO_STARTS := $(sort $(foreach level,$(SIGNOFF_LEVELS),$(ECO_OF_$(level))))
# Bases that the comparison reads but that are not signed off here: their
# layouts are built after the sign-off runs
SIGNOFF_COMPARE_BASES := $(filter-out $(SIGNOFF_LEVELS),$(sort $(foreach level,$(filter $(FLOORPLAN_LEVELS),$(SIGNOFF_LEVELS)),$(BASE_OF_$(level)))))
dry_run = $(if $(SIGNOFF_DRY),echo "signoff-dry:")
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	for base in $(SIGNOFF_BASES); do \
		$(dry_run) $(MAKE) --no-print-directory LEVEL=$$base base-floorplan || status=1; \
	done; \
	for start in $(SIGNOFF_ECO_STARTS); do \
		$(dry_run) $(MAKE) --no-print-directory LEVEL=$$start gds || status=1; \
	done; \
	printf '%s\n' $(SIGNOFF_LEVELS) | xargs -P $(SIGNOFF_PARALLEL) -I LEVEL_NAME \
		sh -c '$(MAKE) --no-print-directory LEVEL=LEVEL_NAME signoff-level > $(SIGNOFF_LOGS)/LEVEL_NAME.log 2>&1' \
		|| status=1; \
	for level in $(SIGNOFF_LEVELS); do sed "s/^/$$level| /" $(SIGNOFF_LOGS)/$$level.log; done; \
	for base in $(SIGNOFF_COMPARE_BASES); do \
		$(dry_run) $(MAKE) --no-print-directory LEVEL=$$base gds || status=1; \
	done; \
	$(dry_run) $(MAKE) --no-print-directory compare-floorplans \
		COMPARED_LEVELS="$(filter $(FLOORPLAN_LEVELS),$(SIGNOFF_LEVELS))" || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: FAILED"; elif [ -z "$(SIGNOFF_DRY)" ]; then echo "signoff: $(SIGNOFF_LEVELS) passed"; fi; \
	exit $$status

POWER_SOURCES_MATCH = import sys, tomllib; \
	read = lambda path: tomllib.load(open(path, "rb"))["power"]["sources"]; \
	sys.exit(read("$(SIGNOFF_CONFIG)") != read("$(POWER_SOURCES)"))
# The synthesized netlist is built too: a metal-only ECO level's layout does
# not need it, but its sign-off and four-state check read it.
signoff-level:
	@$(dry_run) $(MAKE) --no-print-directory LEVEL=$(LEVEL) gds synth
	@$(PYTHON) -c '$(POWER_SOURCES_MATCH)' || \
		{ echo "signoff: the [power] sources of $(SIGNOFF_CONFIG) differ from $(POWER_SOURCES)"; exit 1; }
	@status=0; \
	$(dry_run) $(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(dry_run) $(MAKE) --no-print-directory LEVEL=$(LEVEL) own-checks || status=1; \
	echo "signoff: $(LEVEL) $(if $(SIGNOFF_DRY),commands printed,$$(if [ $$status -eq 0 ]; then echo passed; else echo FAILED; fi))"; \
	exit $$status

clean:
	rm -rf $(BUILD) build/signoff$(LEVEL_SUFFIX)-bench

FORCE:
-include scripts/checks.mk
include scripts/mutants.mk
-include flow/views.mk
