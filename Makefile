# carmine-btb build

TOP := carmine_btb
FINAL_LEVEL := carmine_btb_final
FAST_LEVEL := carmine_btb_fast
LEVELS := $(TOP) $(FINAL_LEVEL) $(FAST_LEVEL)
LEVEL ?= $(TOP)
BUILD := build/$(LEVEL)
THREADS := 4
PYTHON ?= python3
SIGNOFF ?= signoff

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: all synth floorplan place equivalence early check-floorplan bench model ci signoff signoff-level copy \
	compare-floorplans compare-floorplans-case clean FORCE

# Each level is built with LEVEL set to its name: the base revision
# (carmine_btb, the default), the final one (carmine_btb_final, also through
# the final-TARGET names below) or the final one's fast speed grade
# (carmine_btb_fast, also through fast-TARGET). The top module is carmine_btb
# in all three.
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL is $(LEVEL), not one of $(LEVELS))
endif

# The final revision and the fast speed grade are patched copies of the base
# sources on the base revision's frozen floorplan. Each patch applies on top of
# the ones before it.
PATCHES_$(FINAL_LEVEL) := eco/$(FINAL_LEVEL).patch
PATCHES_$(FAST_LEVEL) := eco/$(FINAL_LEVEL).patch eco/$(FAST_LEVEL).patch
PATCHED_LEVELS := $(FINAL_LEVEL) $(FAST_LEVEL)
PATCHED := $(filter $(LEVEL),$(PATCHED_LEVELS))

# layout work folder of each level
PNR_WORK_$(TOP) := build/pnr_work
PNR_WORK_$(FINAL_LEVEL) := build/pnr_final
PNR_WORK_$(FAST_LEVEL) := build/pnr_fast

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
# mode.
ifeq ($(LEVEL),$(FINAL_LEVEL))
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
SYNTH_DIR := $(BUILD)/synth
SYNTH_RUN := $(SYNTH_DIR)/run
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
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

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.done ;

synth: $(SYNTH_NETLIST)

# floorplan and placement
-include flow/flow.mk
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
LEVEL_SUFFIX := $(if $(filter $(LEVEL),$(FINAL_LEVEL)),-final)$(if $(filter $(LEVEL),$(FAST_LEVEL)),-fast)

# constraints and taps on the placed design
early: $(PLACE_DEF) $(DESIGN_JSON)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(PLACE_DEF) $(if $(LEVEL_SUFFIX),--out build/signoff$(LEVEL_SUFFIX)-early)

# floorplan and scan targets on the placed design
check-floorplan: $(PLACE_DEF)
	CHECK_DEF=$(PLACE_DEF) $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# testbench, design checks, coverage and mutants on the RTL
bench: $(DESIGN_JSON)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants \
		--out build/signoff$(LEVEL_SUFFIX)-bench

# protocol models, outside CI
model:
	$(MAKE) -C murphi

# Build a target of the final revision or the fast speed grade: make
# final-TARGET or fast-TARGET. The layout targets first bring the base
# floorplan up to date, from which both start. Note that final-picture is the
# base revision's own.
SOURCE_TARGETS := copy synth bench bench-broken clean
define level_targets
$(1)-%:
	@case " $$(SOURCE_TARGETS) " in *" $$* "*) ;; \
		*) $$(MAKE) --no-print-directory LEVEL=$$(TOP) base-floorplan ;; esac
	@$$(MAKE) --no-print-directory LEVEL=$(2) $$*
endef
$(eval $(call level_targets,final,$(FINAL_LEVEL)))
$(eval $(call level_targets,fast,$(FAST_LEVEL)))

ifneq ($(PATCHED),)
copy: $(BUILD)/design.mk
endif

# Compare the frozen floorplan of the base revision's placed layout with that of
# each level in COMPARED_LEVELS, and their final layouts once both exist
placed_layout = $(PNR_WORK_$(1))/4_place.def
final_layout = build/$(1)/final/$(TOP).def
COMPARED_LEVELS ?= $(FINAL_LEVEL) $(FAST_LEVEL)
COMPARE_DIR := build/compare
compare_run = COMPARE_BASE=$(1) COMPARE_FINAL=$(2) $(OPENROAD) -exit -no_init -log $(COMPARE_DIR)/$(3).log \
	scripts/compare_floorplans.tcl > /dev/null; status=$$?; grep '^compare: [PF]' $(COMPARE_DIR)/$(3).log; \
	grep '^compare: .* items differ' $(COMPARE_DIR)/$(3).log || echo "compare: $(3) did not finish"

compare-floorplans:
	@mkdir -p $(COMPARE_DIR)
	@for file in $(call placed_layout,$(TOP)) $(foreach level,$(COMPARED_LEVELS),$(call placed_layout,$(level))); do \
		test -f $$file || { echo "compare-floorplans: $$file is missing; make place, final-place and fast-place write it"; exit 1; }; \
	done
	@failed=""; \
	for level in $(COMPARED_LEVELS); do \
		case $$level in \
			$(FINAL_LEVEL)) name=final; placed=$(call placed_layout,$(FINAL_LEVEL)) ;; \
			$(FAST_LEVEL)) name=fast; placed=$(call placed_layout,$(FAST_LEVEL)) ;; \
			*) echo "compare-floorplans: $$level is no frozen level"; exit 1 ;; \
		esac; \
		echo "compare-floorplans: placed layouts of $(TOP) and $$level"; \
		$(call compare_run,$(call placed_layout,$(TOP)),$$placed,placed_$$name); \
		[ $$status -eq 0 ] || failed=1; \
		if [ -f $(call final_layout,$(TOP)) ] && [ -f build/$$level/final/$(TOP).def ]; then \
			echo "compare-floorplans: final layouts of $(TOP) and $$level"; \
			$(call compare_run,$(call final_layout,$(TOP)),build/$$level/final/$(TOP).def,final_$$name); \
			[ $$status -eq 0 ] || failed=1; \
		else \
			echo "compare-floorplans: the final layouts of $(TOP) and $$level were not compared, since one is not built"; \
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

# Every check of a landing, for the three levels side by side
ci:
	@MAKE="$(MAKE)" BASE_LEVEL=$(TOP) FINAL_LEVEL=$(FINAL_LEVEL) FAST_LEVEL=$(FAST_LEVEL) bash scripts/ci.sh

# Whole sign-off of the levels in SIGNOFF_LEVELS (all three by default) side
# by side, on the streamed layouts after the ECO, each with its own checks,
# then the comparison of the layouts. The base floorplan that the final
# revision and the fast speed grade start from is built first. Each level's
# output goes to build/signoff-logs/LEVEL.log and is printed when it ends.
# SIGNOFF_FLAGS is passed to each sign-off run (for example --record or
# --release). With SIGNOFF_DRY=1 the builds, sign-off runs and checks are
# printed, not run.
SIGNOFF_FLAGS ?=
SIGNOFF_LEVELS ?= $(LEVELS)
SIGNOFF_LOGS := build/signoff-logs
dry_run = $(if $(SIGNOFF_DRY),echo "signoff-dry:")
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	$(dry_run) $(MAKE) --no-print-directory LEVEL=$(TOP) base-floorplan || status=1; \
	jobs=""; \
	for level in $(SIGNOFF_LEVELS); do \
		$(MAKE) --no-print-directory LEVEL=$$level signoff-level > $(SIGNOFF_LOGS)/$$level.log 2>&1 & \
		jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	for level in $(SIGNOFF_LEVELS); do sed "s/^/$$level| /" $(SIGNOFF_LOGS)/$$level.log; done; \
	$(dry_run) $(MAKE) --no-print-directory compare-floorplans \
		COMPARED_LEVELS="$(filter $(PATCHED_LEVELS),$(SIGNOFF_LEVELS))" || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: FAILED"; elif [ -z "$(SIGNOFF_DRY)" ]; then echo "signoff: $(SIGNOFF_LEVELS) passed"; fi; \
	exit $$status

POWER_SOURCES_MATCH = import sys, tomllib; \
	read = lambda path: tomllib.load(open(path, "rb"))["power"]["sources"]; \
	sys.exit(read("$(SIGNOFF_CONFIG)") != read("flow/power_sources.toml"))
signoff-level:
	@$(dry_run) $(MAKE) --no-print-directory LEVEL=$(LEVEL) gds
	@$(PYTHON) -c '$(POWER_SOURCES_MATCH)' || \
		{ echo "signoff: the [power] sources of $(SIGNOFF_CONFIG) differ from flow/power_sources.toml"; exit 1; }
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
