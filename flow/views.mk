# Hand-off views

# Levels and their layouts
# Rules are made for every level, and make views builds the views of LEVEL. The
# abstract of a patched level is also compared with those of the levels before
# it, which must be identical.
VIEW_LEVELS := $(TOP) $(FINAL_LEVEL) $(FAST_LEVEL) $(COMPACT_LEVEL) $(COMPACT_FINAL_LEVEL) $(ECO_LEVEL)
VIEW_COMPARED_$(FINAL_LEVEL) := $(TOP)
VIEW_COMPARED_$(FAST_LEVEL) := $(TOP) $(FINAL_LEVEL)
VIEW_COMPARED_$(COMPACT_FINAL_LEVEL) := $(COMPACT_LEVEL)
VIEW_COMPARED_$(ECO_LEVEL) := $(TOP) $(FINAL_LEVEL)
# The compact levels' abstract must differ from the released one in outline and
# pin positions alone
VIEW_MOVED_$(COMPACT_LEVEL) := $(TOP)
VIEW_MOVED_$(COMPACT_FINAL_LEVEL) := $(TOP)
VIEW_DESIGN := $(TOP)
VIEW_SPEF_CORNERS := SS TT FF
VIEW_MODEL_CORNERS := SS FF
VIEW_MODES := func shift

# Constraints of each level and mode
# The final revision's are the base's joined with its own, as the final level's
# make writes them under build/. The fast speed grade has a file of its own for
# each mode at its period.
VIEW_SDC_func_$(TOP) := constraints/func.sdc
VIEW_SDC_shift_$(TOP) := constraints/shift.sdc
VIEW_SDC_func_$(FINAL_LEVEL) := build/$(FINAL_LEVEL)/constraints/func.sdc
VIEW_SDC_shift_$(FINAL_LEVEL) := build/$(FINAL_LEVEL)/constraints/shift.sdc
VIEW_SDC_func_$(FAST_LEVEL) := constraints/func_fast.sdc
VIEW_SDC_shift_$(FAST_LEVEL) := constraints/shift_fast.sdc
VIEW_SDC_func_$(COMPACT_LEVEL) := constraints/func.sdc
VIEW_SDC_shift_$(COMPACT_LEVEL) := constraints/shift.sdc
VIEW_SDC_func_$(COMPACT_FINAL_LEVEL) := build/$(COMPACT_FINAL_LEVEL)/constraints/func.sdc
VIEW_SDC_shift_$(COMPACT_FINAL_LEVEL) := build/$(COMPACT_FINAL_LEVEL)/constraints/shift.sdc
VIEW_SDC_func_$(ECO_LEVEL) := build/$(ECO_LEVEL)/constraints/func.sdc
VIEW_SDC_shift_$(ECO_LEVEL) := build/$(ECO_LEVEL)/constraints/shift.sdc
STA ?= sta

VIEW_PLATFORM := $(FLOW_HOME)/platforms/asap7
VIEW_SRAM := fakeram_256x128
VIEW_LIBERTY_SS := $(wildcard $(VIEW_PLATFORM)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) \
	$(wildcard $(VIEW_PLATFORM)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*) $(VIEW_PLATFORM)/lib/NLDM/$(VIEW_SRAM).lib
VIEW_LIBERTY_FF := $(wildcard $(VIEW_PLATFORM)/lib/NLDM/asap7sc7p5t_*_LVT_FF_nldm_2*.lib*) \
	$(wildcard $(VIEW_PLATFORM)/lib/NLDM/asap7sc7p5t_*_SLVT_FF_nldm_2*.lib*) $(VIEW_PLATFORM)/lib/NLDM/$(VIEW_SRAM).lib

.PHONY: views views-case views-compare views-moved views-moved-case $(addprefix views-,$(VIEW_LEVELS))

views: views-$(LEVEL) $(if $(VIEW_COMPARED_$(LEVEL)),views-compare) $(if $(VIEW_MOVED_$(LEVEL)),views-moved)

# Run one view script in the router: $(call view_run,LEVEL,LOG,SCRIPT,VARIABLES)
define view_run
	@test -n "$(ROUTER)" || { echo "views.mk: ROUTER names no router"; exit 1; }
	@mkdir -p build/$(1)/views/logs build/$(1)/views/work
	@echo "views: $(1) $(notdir $(3)) started, log in $(2)"; start=$$(date +%s); \
	FLOW_HOME=$(FLOW_HOME) FLOORPLAN_SETTINGS=$(FLOORPLAN_SETTINGS_$(1)) PNR_WORK=build/$(1)/views/work PNR_SDC=$(VIEW_SDC_func_$(1)) \
		PNR_SHIFT_SDC=$(VIEW_SDC_shift_$(1)) VIEW_DIR=build/$(1)/views \
		VIEW_LAYOUT=build/$(1)/final/$(VIEW_DESIGN).odb $(4) \
		$(ROUTER) -log $(2) $(3) > /dev/null \
		|| { tail -n 20 $(2); echo "views: $(1) $(notdir $(3)) failed"; exit 1; }; \
	grep '^views:' $(2); \
	echo "views: $(1) $(notdir $(3)) took $$(( $$(date +%s) - start )) s"
endef

# Views of one level: $(call view_rules,LEVEL)
define view_rules
VIEW_DIR_$(1) := build/$(1)/views
# A compact level's netlist is its released level's synthesis
VIEW_SYNTH_$(1) := build/$(or $(SYNTH_LEVEL_$(1)),$(1))/synth/$(VIEW_DESIGN).v
VIEW_LAYOUT_$(1) := $(addprefix build/$(1)/final/$(VIEW_DESIGN).,odb def v gds) $$(VIEW_SYNTH_$(1))
VIEW_FILES_$(1) := $$(addprefix $$(VIEW_DIR_$(1))/$(VIEW_DESIGN),.gds .lef .v _physical.v _synth.v \
	$(foreach corner,$(VIEW_SPEF_CORNERS),_$(corner).spef) $(foreach corner,$(VIEW_MODEL_CORNERS),_$(corner).lib) \
	$(foreach mode,$(VIEW_MODES),_$(mode).sdc))

views-$(1): $$(VIEW_FILES_$(1)) $$(VIEW_DIR_$(1))/abstract.checked $$(VIEW_DIR_$(1))/constraints.checked \
		$(foreach corner,$(VIEW_MODEL_CORNERS),$$(VIEW_DIR_$(1))/model_$(corner).checked)
	@cd $$(VIEW_DIR_$(1)) && ls -l $$(notdir $$(VIEW_FILES_$(1))) | awk '{ printf "views: $(1) %-28s %12d bytes\n", $$$$9, $$$$5 }'

# The layout is stamped by the hash of its files, and the stamp is rewritten
# only when their content changes. The layout files are never prerequisites,
# because their own rules would rebuild the whole flow.
$$(VIEW_DIR_$(1))/layout.stamp: FORCE
	@mkdir -p $$(@D)
	@for file in $$(VIEW_LAYOUT_$(1)); do \
		test -s $$$$file || { echo "views: level $(1) has no routed layout ($$$$file is missing)"; exit 1; }; \
	done
	@sha256sum $$(VIEW_LAYOUT_$(1)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "views: $(1) layout changed"; fi

$$(VIEW_DIR_$(1))/$(VIEW_DESIGN).gds: $$(VIEW_DIR_$(1))/layout.stamp
	cp build/$(1)/final/$(VIEW_DESIGN).gds $$@

$$(VIEW_DIR_$(1))/$(VIEW_DESIGN)_synth.v: $$(VIEW_DIR_$(1))/layout.stamp
	cp $$(VIEW_SYNTH_$(1)) $$@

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
		$$(VIEW_DIR_$(1))/$(VIEW_DESIGN)_SS.spef $(VIEW_SDC_func_$(1)) $(VIEW_SDC_shift_$(1)) flow/load.tcl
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
$$(VIEW_DIR_$(1))/work/func_undriven.sdc: $(VIEW_SDC_func_$(1))
	@mkdir -p $$(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $$< > $$@
	@! grep -n set_driving_cell $$@ || { echo "views: $$@ still sets a driving cell"; exit 1; }

$$(VIEW_DIR_$(1))/$(VIEW_DESIGN)_%.lib: flow/views/timing_model.tcl $$(VIEW_DIR_$(1))/$(VIEW_DESIGN)_%.spef \
		$$(VIEW_DIR_$(1))/work/func_undriven.sdc flow/load.tcl flow/settings/common.tcl
	$$(call view_run,$(1),$$(VIEW_DIR_$(1))/logs/timing_model_$$*.log,$$<,VIEW_CORNER=$$* \
		VIEW_SPEF=$$(VIEW_DIR_$(1))/$(VIEW_DESIGN)_$$*.spef VIEW_SDC=$$(VIEW_DIR_$(1))/work/func_undriven.sdc)

# The model and the routed netlist are each timed as the one instance of a chip
# top, under the same top constraints, and compared port by port.
$$(VIEW_DIR_$(1))/model_%.checked: $$(VIEW_DIR_$(1))/$(VIEW_DESIGN)_%.lib $$(VIEW_DIR_$(1))/$(VIEW_DESIGN)_%.spef \
		$$(VIEW_DIR_$(1))/$(VIEW_DESIGN).v $$(VIEW_DIR_$(1))/$(VIEW_DESIGN).lef $$(VIEW_DIR_$(1))/$(VIEW_DESIGN)_func.sdc \
		flow/views/model_check.tcl scripts/check_model.py flow/load.tcl flow/settings/common.tcl
	$$(call view_run,$(1),$$(VIEW_DIR_$(1))/logs/model_check_$$*_model.log,flow/views/model_check.tcl,VIEW_CORNER=$$* \
		CHECK_VIEW=model CHECK_MODEL=$$< CHECK_OUT=$$(VIEW_DIR_$(1))/work/model_check_$$*/model.tsv)
	$$(call view_run,$(1),$$(VIEW_DIR_$(1))/logs/model_check_$$*_netlist.log,flow/views/model_check.tcl,VIEW_CORNER=$$* \
		CHECK_VIEW=netlist CHECK_OUT=$$(VIEW_DIR_$(1))/work/model_check_$$*/netlist.tsv)
	@$$(PYTHON) scripts/check_model.py $$(VIEW_DIR_$(1))/work/model_check_$$*/model.tsv \
		$$(VIEW_DIR_$(1))/work/model_check_$$*/netlist.tsv $$(VIEW_DIR_$(1))/model_check_$$*.tsv $(1) $$* \
		> $$(VIEW_DIR_$(1))/logs/check_model_$$*.log 2>&1; \
		status=$$$$?; cat $$(VIEW_DIR_$(1))/logs/check_model_$$*.log; exit $$$$status
	@touch $$@
endef

$(foreach level,$(VIEW_LEVELS),$(eval $(call view_rules,$(level))))

# Show that the model check fails on faulty copies of the SS model of LEVEL
# Each entry is a faulty copy and the arc it must fail on, with @ for a space.
MODEL_CASE_VIEWS := build/$(LEVEL)/views
MODEL_CASE_DIR := $(MODEL_CASE_VIEWS)/model_cases
MODEL_FAULTS := output_faster:pred_hit_0@clock_to_output_max setup_lower:lookup_valid@setup \
	hold_dropped:train_valid@hold scan_enable_hold_lower:scan_en@hold
.PHONY: models-case
models-case: $(MODEL_CASE_VIEWS)/model_SS.checked
	@rm -rf $(MODEL_CASE_DIR) && mkdir -p $(MODEL_CASE_DIR)
	@$(PYTHON) tests/cases/model_faults.py $(MODEL_CASE_VIEWS)/$(VIEW_DESIGN)_SS.lib $(MODEL_CASE_DIR)
	@for fault in $(MODEL_FAULTS); do \
		name=$${fault%%:*}; arc=$$(echo $${fault#*:} | tr @ ' '); \
		FLOW_HOME=$(FLOW_HOME) PNR_WORK=$(MODEL_CASE_DIR)/work VIEW_DIR=$(MODEL_CASE_VIEWS) VIEW_CORNER=SS \
			CHECK_VIEW=model CHECK_MODEL=$(MODEL_CASE_DIR)/$$name.lib CHECK_OUT=$(MODEL_CASE_DIR)/$$name/model.tsv \
			$(ROUTER) -log $(MODEL_CASE_DIR)/$$name.timer.log flow/views/model_check.tcl > /dev/null \
			|| { tail -n 20 $(MODEL_CASE_DIR)/$$name.timer.log; echo "models-case: timing $$name.lib failed"; exit 1; }; \
		if $(PYTHON) scripts/check_model.py $(MODEL_CASE_DIR)/$$name/model.tsv \
				$(MODEL_CASE_VIEWS)/work/model_check_SS/netlist.tsv $(MODEL_CASE_DIR)/$$name/model_check_SS.tsv \
				$(LEVEL) SS > $(MODEL_CASE_DIR)/$$name.log 2>&1; then \
			cat $(MODEL_CASE_DIR)/$$name.log; echo "models-case: the model check passed $$name.lib"; exit 1; \
		fi; \
		grep "^check_model: FAIL .*: $$arc " $(MODEL_CASE_DIR)/$$name.log || \
			{ cat $(MODEL_CASE_DIR)/$$name.log; echo "models-case: $$name.lib did not fail on $$arc"; exit 1; }; \
		echo "models-case: $$name.lib fails the model check on $$arc, as it must"; \
	done

# Outline, pins and obstructions must agree with each level before this one
view_lef = build/$(1)/views/$(VIEW_DESIGN).lef
views-compare: $(call view_lef,$(LEVEL)) $(foreach level,$(VIEW_COMPARED_$(LEVEL)),$(call view_lef,$(level)))
	@test -n "$(VIEW_COMPARED_$(LEVEL))" || { echo "views-compare: $(LEVEL) is compared with no other level"; exit 1; }
	@for level in $(VIEW_COMPARED_$(LEVEL)); do \
		$(PYTHON) scripts/compare_abstracts.py build/$$level/views/$(VIEW_DESIGN).lef $< || exit 1; \
	done

# The compact abstract against the released one: another outline and other pin
# positions, and nothing else different
views-moved: $(call view_lef,$(LEVEL)) $(foreach level,$(VIEW_MOVED_$(LEVEL)),$(call view_lef,$(level)))
	@test -n "$(VIEW_MOVED_$(LEVEL))" || { echo "views-moved: $(LEVEL) has the released outline"; exit 1; }
	@for level in $(VIEW_MOVED_$(LEVEL)); do \
		$(PYTHON) scripts/compare_abstracts.py --moved build/$$level/views/$(VIEW_DESIGN).lef $< || exit 1; \
	done

# Free tracks between the keep-out and the nearest die edge in the routed
# layout of LEVEL, with the abstract's layers over the keep-out
ACCESS_DIR := build/$(LEVEL)/views
ACCESS_DEF := build/$(LEVEL)/final/$(VIEW_DESIGN).def
.PHONY: keepout-access
keepout-access: $(ACCESS_DIR)/$(VIEW_DESIGN).lef scripts/keepout_access.tcl flow/settings/common.tcl
	@test -s $(ACCESS_DEF) || { echo "keepout-access: $(ACCESS_DEF) is missing"; exit 1; }
	@mkdir -p $(ACCESS_DIR)/logs && rm -f $(ACCESS_DIR)/keepout_access.tsv
	@echo "keepout-access: $(LEVEL) started, log in $(ACCESS_DIR)/logs/keepout_access.log"
	@FLOW_HOME=$(FLOW_HOME) ACCESS_LEVEL=$(LEVEL) ACCESS_DEF=$(ACCESS_DEF) ACCESS_LEF=$< \
		ACCESS_TABLE=$(ACCESS_DIR)/keepout_access.tsv $(OPENROAD) -exit -no_init \
		-log $(ACCESS_DIR)/logs/keepout_access.log scripts/keepout_access.tcl > /dev/null; status=$$?; \
		grep '^keepout_access:' $(ACCESS_DIR)/logs/keepout_access.log; \
		if [ $$status -ne 0 ]; then tail -n 5 $(ACCESS_DIR)/logs/keepout_access.log; echo "keepout-access: $(LEVEL) failed"; exit 1; fi

# Show that the comparison of outlines fails on two abstracts of one outline
views-moved-case: $(call view_lef,$(LEVEL))
	@if $(PYTHON) scripts/compare_abstracts.py --moved $< $< > build/$(LEVEL)/views/logs/moved_case.log 2>&1; then \
		cat build/$(LEVEL)/views/logs/moved_case.log; echo "views-moved-case: the comparison passed one outline twice"; exit 1; \
	fi
	@grep -q "^compare_abstracts: differs in size: both" build/$(LEVEL)/views/logs/moved_case.log || \
		{ cat build/$(LEVEL)/views/logs/moved_case.log; echo "views-moved-case: the comparison did not fail on the size"; exit 1; }
	@grep "^compare_abstracts: differs" build/$(LEVEL)/views/logs/moved_case.log
	@echo "views-moved-case: the comparison of outlines fails on one outline twice, as it must"

# Show that each view check fails on a faulty copy of the views of LEVEL
CASE_LEVEL := $(LEVEL)
CASE_VIEWS := build/$(CASE_LEVEL)/views
CASE_VIEW_DIR := $(CASE_VIEWS)/cases
# Each entry is a faulty copy and the check that must fail on it, with @ for a space.
ABSTRACT_FAULTS := pin_layer:signal@pins pin_shifted:signal@pins supply_layer:supply@pin@VDD \
	keepout_blocked:keep-out keepout_over:over@the@keep-out keepout_gap:around@the@keep-out bank_open:banks outline:outline
views-case: views-$(CASE_LEVEL)
	@rm -rf $(CASE_VIEW_DIR) && mkdir -p $(CASE_VIEW_DIR)
	@$(PYTHON) tests/cases/abstract_faults.py $(CASE_VIEWS)/$(VIEW_DESIGN).lef $(CASE_VIEW_DIR)
	@for fault in $(ABSTRACT_FAULTS); do \
		fault=$$(echo $$fault | tr @ ' '); name=$${fault%%:*}; check=$${fault#*:}; \
		if $(PYTHON) scripts/check_abstract.py $(CASE_VIEW_DIR)/$$name.lef build/$(CASE_LEVEL)/final/$(VIEW_DESIGN).def \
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

# Layout picture of the level's final layout, for the documents
# The PNG is committed, so it is written straight into doc/ and redrawn when the
# final DEF or a drawing script changes in content.
PICTURE_DIR := $(BUILD)/picture
PICTURE_PNG := doc/layout_$(LEVEL).png
PICTURE_TITLE := $(LEVEL) final layout
# A metal-only ECO level's picture shows the wires of its touched nets.
PICTURE_NETS := $(if $(ECO_START_LEVEL),$(PNR_WORK_$(LEVEL))/8_eco_touched.txt)
PICTURE_INPUTS := $(FINAL_DEF) $(PICTURE_NETS) scripts/layout_picture.tcl scripts/layout_picture.py flow/settings/common.tcl
.PHONY: doc-picture integration-tables

doc-picture: $(PICTURE_PNG)

$(PICTURE_DIR)/inputs.sha256: FORCE
	@test -s $(FINAL_DEF) || { echo "doc-picture: $(FINAL_DEF) is missing; make $(patsubst -%,%-,$(LEVEL_SUFFIX))gds builds it"; exit 1; }
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX); { sha256sum $(PICTURE_INPUTS); echo '$(PICTURE_TITLE)'; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "doc-picture: inputs changed"; fi

$(PICTURE_PNG): $(PICTURE_DIR)/inputs.sha256
	$(call draw_picture,$(FINAL_DEF),$@,$(PICTURE_DIR),$(PICTURE_TITLE))

# Draw one DEF: $(call draw_picture,DEF,PNG,WORK,TITLE)
define draw_picture
	@mkdir -p $(3)
	@echo "picture: reading $(1), log in $(3)/shapes.log"
	@PICTURE_DEF=$(1) PICTURE_SHAPES=$(3)/shapes.txt PICTURE_NETS=$(PICTURE_NETS) $(OPENROAD) -exit -no_init \
		-log $(3)/shapes.log scripts/layout_picture.tcl > /dev/null \
		|| { tail -n 20 $(3)/shapes.log; echo "picture: reading the layout failed"; exit 1; }
	@grep '^layout_picture:' $(3)/shapes.log
	@$(KLAYOUT) -zz -r scripts/layout_picture.py -rd shapes=$(3)/shapes.txt -rd png=$(2) \
		-rd title="$(4)" > $(3)/draw.log 2>&1; status=$$?; \
		grep '^layout_picture:' $(3)/draw.log; \
		if [ $$status -ne 0 ] || ! grep -q '^layout_picture: wrote' $(3)/draw.log; then \
			tail -n 20 $(3)/draw.log; rm -f $(2); echo "picture: drawing failed"; exit 1; \
		fi
endef

# Floorplan tables of the integration notes, from the base floorplan database
# of LEVEL's outline and the final layouts of TABLES_LEVELS. TABLES_RUN names
# the layout run.
TABLES_LEVELS ?= $(TOP)
TABLES_RUN ?= the layout at commit $(shell git describe --always --dirty 2>/dev/null)
TABLES_DIR := build/tables
# The compact outline's tables go to regions of their own
TABLES_PREFIX := $(if $(FLOORPLAN_SETTINGS),compact)
integration-tables: base-floorplan scripts/integration_tables.tcl
	@mkdir -p $(TABLES_DIR)
	@for level in $(TABLES_LEVELS); do \
		TABLES_MODE=layout TABLES_LEVEL=$$level TABLES_DEF=build/$$level/final/$(TOP).def \
			TABLES_OUT=$(TABLES_DIR)/$$level.tsv $(OPENROAD) -exit -no_init -log $(TABLES_DIR)/$$level.log \
			scripts/integration_tables.tcl > /dev/null; status=$$?; \
		grep '^integration_tables:' $(TABLES_DIR)/$$level.log; \
		if [ $$status -ne 0 ]; then tail -n 5 $(TABLES_DIR)/$$level.log; exit 1; fi; \
	done
	@TABLES_MODE=floorplan TABLES_DEF=$(PNR_BASE)/base_floorplan.def TABLES_DOC=doc/integration.rst TABLES_PREFIX=$(TABLES_PREFIX) \
		TABLES_RUN='$(TABLES_RUN)' TABLES_USE="$(foreach level,$(TABLES_LEVELS),$(TABLES_DIR)/$(level).tsv)" \
		$(OPENROAD) -exit -no_init -log $(TABLES_DIR)/floorplan.log scripts/integration_tables.tcl > /dev/null; \
		status=$$?; grep '^integration_tables:' $(TABLES_DIR)/floorplan.log; \
		if [ $$status -ne 0 ]; then tail -n 5 $(TABLES_DIR)/floorplan.log; exit 1; fi
