# carmine-btb build

TOP := carmine_btb
BUILD := build/$(TOP)
THREADS := 4
PYTHON ?= python3
SIGNOFF ?= signoff

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: all synth floorplan place equivalence early check-floorplan bench model ci signoff clean FORCE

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

# Content stamp of a stage: $(call content_stamp,STAGE,FILES,TEXT)
# The stamp is rewritten only when the hash of its files and text changes, so
# a stage is redone on a change of content and never on a new date alone.
define content_stamp
$(BUILD)/$(1)/inputs.sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

include tools/tools.mk

all: place

# synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_RUN := $(SYNTH_DIR)/run
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_INPUTS := $(RTL_LIST) $(RTL_FILES) $(foreach dir,$(RTL_INCLUDES),$(wildcard $(dir)/*)) \
	constraints/func.sdc tools/synth.tcl tools/tools.mk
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

# constraints and taps on the placed design
early: $(PLACE_DEF)
	$(SIGNOFF) run signoff/$(TOP).toml -j $(THREADS) --early $(PLACE_DEF)

# floorplan and scan targets on the placed design
check-floorplan: $(PLACE_DEF)
	CHECK_DEF=$(PLACE_DEF) $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# testbench, design checks, coverage and mutants on the RTL
bench:
	$(SIGNOFF) run signoff/$(TOP).toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff-bench

# protocol models, outside CI
model:
	$(MAKE) -C murphi

# Every check of a landing. Steps after a failed layout stage are counted as
# failed without running, because they would only repeat that stage.
CI_STEPS := bench synth place equivalence early check-floorplan
ci:
	@passed=0; failed=0; layout=ok; \
	for step in $(CI_STEPS); do \
		start=$$(date +%s); \
		if [ $$layout != ok ] && [ $$step != bench ]; then \
			result="not run, $$layout failed"; \
		elif $(MAKE) --no-print-directory $$step; then \
			result=passed; \
		else \
			result=FAILED; \
			case $$step in synth|place) layout=$$step ;; esac; \
		fi; \
		echo "ci: $$step $$result ($$(( $$(date +%s) - start )) s)"; \
		if [ "$$result" = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# whole sign-off, on the streamed layout after the ECO
POWER_SOURCES_MATCH = import sys, tomllib; \
	read = lambda path: tomllib.load(open(path, "rb"))["power"]["sources"]; \
	sys.exit(read("signoff/$(TOP).toml") != read("flow/power_sources.toml"))
signoff: $(FINAL_GDS)
	@$(PYTHON) -c '$(POWER_SOURCES_MATCH)' || \
		{ echo "signoff: the [power] sources differ from flow/power_sources.toml"; exit 1; }
	@status=0; \
	$(SIGNOFF) run signoff/$(TOP).toml -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD) build/signoff-bench

FORCE:
-include scripts/checks.mk
-include flow/views.mk
