# Hand-off views

# Levels and their layouts
# The final revision is one more entry: VIEW_LEVELS = carmine_btb carmine_btb_final
VIEW_LEVELS ?= carmine_btb
VIEW_DESIGN := carmine_btb
VIEW_SPEF_CORNERS := SS TT FF
VIEW_MODEL_CORNERS := SS FF
VIEW_MODES := func shift
STA ?= sta

VIEW_PLATFORM := $(FLOW_HOME)/platforms/asap7
VIEW_SRAM := fakeram_256x128
VIEW_LIBERTY_SS := $(wildcard $(VIEW_PLATFORM)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) \
	$(wildcard $(VIEW_PLATFORM)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*) $(VIEW_PLATFORM)/lib/NLDM/$(VIEW_SRAM).lib
VIEW_LIBERTY_FF := $(wildcard $(VIEW_PLATFORM)/lib/NLDM/asap7sc7p5t_*_LVT_FF_nldm_2*.lib*) \
	$(wildcard $(VIEW_PLATFORM)/lib/NLDM/asap7sc7p5t_*_SLVT_FF_nldm_2*.lib*) $(VIEW_PLATFORM)/lib/NLDM/$(VIEW_SRAM).lib

.PHONY: views views-case views-compare $(addprefix views-,$(VIEW_LEVELS))

views: $(addprefix views-,$(VIEW_LEVELS)) $(if $(word 2,$(VIEW_LEVELS)),views-compare)

# Run one view script in the router: $(call view_run,LEVEL,LOG,SCRIPT,VARIABLES)
define view_run
	@test -n "$(ROUTER)" || { echo "views.mk: ROUTER names no router"; exit 1; }
	@mkdir -p build/$(1)/views/logs build/$(1)/views/work
	@echo "views: $(1) $(notdir $(3)) started, log in $(2)"; start=$$(date +%s); \
	FLOW_HOME=$(FLOW_HOME) PNR_WORK=build/$(1)/views/work PNR_SDC=constraints/func.sdc \
		PNR_SHIFT_SDC=constraints/shift.sdc VIEW_DIR=build/$(1)/views \
		VIEW_LAYOUT=build/$(1)/final/$(VIEW_DESIGN).odb $(4) \
		$(ROUTER) -log $(2) $(3) > /dev/null \
		|| { tail -n 20 $(2); echo "views: $(1) $(notdir $(3)) failed"; exit 1; }; \
	grep '^views:' $(2); \
	echo "views: $(1) $(notdir $(3)) took $$(( $$(date +%s) - start )) s"
endef

# Views of one level: $(call view_rules,LEVEL)
define view_rules
VIEW_DIR_$(1) := build/$(1)/views
VIEW_LAYOUT_$(1) := $(addprefix build/$(1)/final/$(VIEW_DESIGN).,odb def v gds) build/$(1)/synth/$(VIEW_DESIGN).v
VIEW_FILES_$(1) := $$(addprefix $$(VIEW_DIR_$(1))/$(VIEW_DESIGN),.gds .lef .v _physical.v _synth.v \
	$(foreach corner,$(VIEW_SPEF_CORNERS),_$(corner).spef) $(foreach corner,$(VIEW_MODEL_CORNERS),_$(corner).lib) \
	$(foreach mode,$(VIEW_MODES),_$(mode).sdc))

views-$(1): $$(VIEW_FILES_$(1)) $$(VIEW_DIR_$(1))/abstract.checked $$(VIEW_DIR_$(1))/constraints.checked
	@cd $$(VIEW_DIR_$(1)) && ls -l $$(notdir $$(VIEW_FILES_$(1))) | awk '{ printf "views: $(1) %-28s %12d bytes\n", $$$$9, $$$$5 }'

# The layout is stamped by size and date, and the stamp is rewritten only when
# they change. The layout files are never prerequisites, because their own
# rules would rebuild the whole flow.
$$(VIEW_DIR_$(1))/layout.stamp: FORCE
	@mkdir -p $$(@D)
	@for file in $$(VIEW_LAYOUT_$(1)); do \
		test -s $$$$file || { echo "views: level $(1) has no routed layout ($$$$file is missing)"; exit 1; }; \
	done
	@stat -c '%n %s %Y' $$(VIEW_LAYOUT_$(1)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "views: $(1) layout changed"; fi

$$(VIEW_DIR_$(1))/$(VIEW_DESIGN).gds: $$(VIEW_DIR_$(1))/layout.stamp
	cp build/$(1)/final/$(VIEW_DESIGN).gds $$@

$$(VIEW_DIR_$(1))/$(VIEW_DESIGN)_synth.v: $$(VIEW_DIR_$(1))/layout.stamp
	cp build/$(1)/synth/$(VIEW_DESIGN).v $$@

$$(addprefix $$(VIEW_DIR_$(1))/$(VIEW_DESIGN),.lef .v _physical.v) &: flow/views/abstract.tcl \
		$$(VIEW_DIR_$(1))/layout.stamp flow/load.tcl flow/settings/common.tcl flow/settings/route.tcl
	$$(call view_run,$(1),$$(VIEW_DIR_$(1))/logs/abstract.log,$$<,)

$$(VIEW_DIR_$(1))/abstract.checked: $$(VIEW_DIR_$(1))/$(VIEW_DESIGN).lef scripts/check_abstract.py scripts/lef_shapes.py
	@$$(PYTHON) scripts/check_abstract.py $$< build/$(1)/final/$(VIEW_DESIGN).def \
		$$(VIEW_PLATFORM)/lef/$$(VIEW_SRAM).lef $$(VIEW_SRAM) > $$(VIEW_DIR_$(1))/logs/check_abstract.log 2>&1; \
		status=$$$$?; cat $$(VIEW_DIR_$(1))/logs/check_abstract.log; exit $$$$status
	@touch $$@

$$(foreach corner,$(VIEW_SPEF_CORNERS),$$(VIEW_DIR_$(1))/$(VIEW_DESIGN)_$$(corner).spef) &: flow/views/parasitics.tcl \
		$$(VIEW_DIR_$(1))/layout.stamp flow/load.tcl flow/settings/common.tcl flow/settings/route.tcl
	$$(call view_run,$(1),$$(VIEW_DIR_$(1))/logs/parasitics.log,$$<,VIEW_CORNERS="$(VIEW_SPEF_CORNERS)")

$$(foreach mode,$(VIEW_MODES),$$(VIEW_DIR_$(1))/$(VIEW_DESIGN)_$$(mode).sdc) &: flow/views/constraints.tcl \
		$$(VIEW_DIR_$(1))/$(VIEW_DESIGN)_SS.spef constraints/func.sdc constraints/shift.sdc flow/load.tcl
	$$(call view_run,$(1),$$(VIEW_DIR_$(1))/logs/constraints.log,$$<,VIEW_SPEF=$$(VIEW_DIR_$(1))/$(VIEW_DESIGN)_SS.spef)

# The functional mode at SS is also timed on the extracted wires. The shift
# mode and the FF libraries are only read, since each timed run takes minutes.
$$(VIEW_DIR_$(1))/constraints.checked: $$(foreach mode,$(VIEW_MODES),$$(VIEW_DIR_$(1))/$(VIEW_DESIGN)_$$(mode).sdc) \
		$$(VIEW_DIR_$(1))/$(VIEW_DESIGN).v scripts/check_sdc.sh
	@echo "views: $(1) func.sdc in the timer at SS, with the SS parasitics"
	@STA=$$(STA) scripts/check_sdc.sh $$(VIEW_DIR_$(1))/$(VIEW_DESIGN)_func.sdc $$(VIEW_DIR_$(1))/$(VIEW_DESIGN).v \
		$$(VIEW_DIR_$(1))/$(VIEW_DESIGN)_SS.spef $$(VIEW_DIR_$(1))/logs/check_sdc_func_SS.log $$(VIEW_LIBERTY_SS)
	@echo "views: $(1) func.sdc in the timer at FF"
	@STA=$$(STA) scripts/check_sdc.sh $$(VIEW_DIR_$(1))/$(VIEW_DESIGN)_func.sdc $$(VIEW_DIR_$(1))/$(VIEW_DESIGN).v \
		"" $$(VIEW_DIR_$(1))/logs/check_sdc_func_FF.log $$(VIEW_LIBERTY_FF)
	@echo "views: $(1) shift.sdc in the timer at SS"
	@STA=$$(STA) scripts/check_sdc.sh $$(VIEW_DIR_$(1))/$(VIEW_DESIGN)_shift.sdc $$(VIEW_DIR_$(1))/$(VIEW_DESIGN).v \
		"" $$(VIEW_DIR_$(1))/logs/check_sdc_shift_SS.log $$(VIEW_LIBERTY_SS)
	@touch $$@

# The timing models read the functional constraints without their drivers
$$(VIEW_DIR_$(1))/work/func_undriven.sdc: constraints/func.sdc
	@mkdir -p $$(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $$< > $$@
	@! grep -n set_driving_cell $$@ || { echo "views: $$@ still sets a driving cell"; exit 1; }

$$(VIEW_DIR_$(1))/$(VIEW_DESIGN)_%.lib: flow/views/timing_model.tcl $$(VIEW_DIR_$(1))/$(VIEW_DESIGN)_%.spef \
		$$(VIEW_DIR_$(1))/work/func_undriven.sdc flow/load.tcl flow/settings/common.tcl
	$$(call view_run,$(1),$$(VIEW_DIR_$(1))/logs/timing_model_$$*.log,$$<,VIEW_CORNER=$$* \
		VIEW_SPEF=$$(VIEW_DIR_$(1))/$(VIEW_DESIGN)_$$*.spef VIEW_SDC=$$(VIEW_DIR_$(1))/work/func_undriven.sdc)
endef

$(foreach level,$(VIEW_LEVELS),$(eval $(call view_rules,$(level))))

# Outline, pins and obstructions must agree between the revisions
VIEW_FIRST := $(firstword $(VIEW_LEVELS))
views-compare: $(foreach level,$(VIEW_LEVELS),build/$(level)/views/$(VIEW_DESIGN).lef)
	@for level in $(wordlist 2,$(words $(VIEW_LEVELS)),$(VIEW_LEVELS)); do \
		$(PYTHON) scripts/compare_abstracts.py build/$(VIEW_FIRST)/views/$(VIEW_DESIGN).lef \
			build/$$level/views/$(VIEW_DESIGN).lef || exit 1; \
	done

# Show that each view check fails on a faulty copy of the first level's views
CASE_VIEWS := build/$(VIEW_FIRST)/views
CASE_VIEW_DIR := $(CASE_VIEWS)/cases
# Each entry is a faulty copy and the check that must fail on it, with @ for a space.
ABSTRACT_FAULTS := pin_layer:signal@pins pin_shifted:signal@pins supply_layer:supply@pin@VDD \
	keepout_open:keep-out bank_open:banks outline:outline
views-case: views-$(VIEW_FIRST)
	@rm -rf $(CASE_VIEW_DIR) && mkdir -p $(CASE_VIEW_DIR)
	@$(PYTHON) tests/cases/abstract_faults.py $(CASE_VIEWS)/$(VIEW_DESIGN).lef $(CASE_VIEW_DIR)
	@for fault in $(ABSTRACT_FAULTS); do \
		fault=$$(echo $$fault | tr @ ' '); name=$${fault%%:*}; check=$${fault#*:}; \
		if $(PYTHON) scripts/check_abstract.py $(CASE_VIEW_DIR)/$$name.lef build/$(VIEW_FIRST)/final/$(VIEW_DESIGN).def \
				$(VIEW_PLATFORM)/lef/$(VIEW_SRAM).lef $(VIEW_SRAM) > $(CASE_VIEW_DIR)/$$name.log 2>&1; then \
			cat $(CASE_VIEW_DIR)/$$name.log; echo "views-case: the abstract check passed $$name.lef"; exit 1; \
		fi; \
		grep -q "^check_abstract: FAIL $$check:" $(CASE_VIEW_DIR)/$$name.log || \
			{ cat $(CASE_VIEW_DIR)/$$name.log; echo "views-case: $$name.lef did not fail the $$check check"; exit 1; }; \
		echo "views-case: $$name.lef fails the abstract check on $$check, as it must"; \
	done
	@if $(PYTHON) scripts/compare_abstracts.py $(CASE_VIEWS)/$(VIEW_DESIGN).lef $(CASE_VIEW_DIR)/pin_shifted.lef \
			> $(CASE_VIEW_DIR)/compare.log 2>&1; then \
		cat $(CASE_VIEW_DIR)/compare.log; echo "views-case: the comparison passed a shifted pin"; exit 1; \
	fi
	@grep -q "^compare_abstracts: differs in pin lookup_valid shapes" $(CASE_VIEW_DIR)/compare.log || \
		{ cat $(CASE_VIEW_DIR)/compare.log; echo "views-case: the comparison did not name the shifted pin"; exit 1; }
	@echo "views-case: the comparison fails on the shifted lookup_valid pin, as it must"
	@{ echo "source /opt/signoff/sdc.tcl"; cat $(CASE_VIEWS)/$(VIEW_DESIGN)_func.sdc; } > $(CASE_VIEW_DIR)/sourcing.sdc
	@if scripts/check_sdc.sh $(CASE_VIEW_DIR)/sourcing.sdc $(CASE_VIEWS)/$(VIEW_DESIGN).v "" \
			$(CASE_VIEW_DIR)/sourcing_sta.log $(VIEW_LIBERTY_SS) > $(CASE_VIEW_DIR)/sourcing.log 2>&1; then \
		cat $(CASE_VIEW_DIR)/sourcing.log; echo "views-case: the constraints check passed a source line"; exit 1; \
	fi
	@grep -q "^check_sdc: FAIL .* reads other files" $(CASE_VIEW_DIR)/sourcing.log || \
		{ cat $(CASE_VIEW_DIR)/sourcing.log; echo "views-case: the constraints check did not find the source line"; exit 1; }
	@echo "views-case: the constraints check fails on a source line, as it must"
	@sed 's/^set_case_analysis 0 \[get_ports {scan_en}\]/set_case_analysis 0 [get_ports {scan_enable}]/' \
		$(CASE_VIEWS)/$(VIEW_DESIGN)_func.sdc > $(CASE_VIEW_DIR)/unknown_port.sdc
	@if STA=$(STA) scripts/check_sdc.sh $(CASE_VIEW_DIR)/unknown_port.sdc $(CASE_VIEWS)/$(VIEW_DESIGN).v "" \
			$(CASE_VIEW_DIR)/unknown_port_sta.log $(VIEW_LIBERTY_SS) > $(CASE_VIEW_DIR)/unknown_port.log 2>&1; then \
		cat $(CASE_VIEW_DIR)/unknown_port.log; echo "views-case: the constraints check passed an unknown port"; exit 1; \
	fi
	@grep -q "^check_sdc: FAIL" $(CASE_VIEW_DIR)/unknown_port.log || \
		{ cat $(CASE_VIEW_DIR)/unknown_port.log; echo "views-case: the constraints check did not fail"; exit 1; }
	@grep '^check_sdc: FAIL' $(CASE_VIEW_DIR)/unknown_port.log
	@echo "views-case: the constraints check fails on an unknown port, as it must"
