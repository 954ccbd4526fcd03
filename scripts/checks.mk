# Own checks

CHECKS_DIR := build/checks$(LEVEL_SUFFIX)
FINAL_NETLIST ?= $(BUILD)/final/$(TOP).v
FINAL_DEF ?= $(BUILD)/final/$(TOP).def

# The final layout once it exists, else the placed one
CHECKED_NETLIST ?= $(if $(wildcard $(FINAL_NETLIST)),$(FINAL_NETLIST),$(PLACE_NETLIST))
CHECKED_DEF ?= $(if $(wildcard $(FINAL_DEF)),$(FINAL_DEF),$(PLACE_DEF))
# The clock tree stage stitches the chains again, so the final layout has an order of its own
SCAN_CHAIN_LIST ?= $(if $(wildcard $(FINAL_NETLIST)),$(PLACE_DIR)/scan_chains_tree.txt,$(PLACE_DIR)/scan_chains.txt)

.PHONY: own-checks scan-sim xprop-sim vt-share clock-report walk-reset-sim \
	scan-sim-bad xprop-sim-bad vt-share-bad clock-report-bad clock-report-unrouted-bad bench-broken

# Own checks of the level: the walk reset test runs where there is a walker
OWN_CHECKS := scan-sim xprop-sim vt-share clock-report \
	$(if $(filter %btb_walker.sv,$(RTL_FILES)),walk-reset-sim)
own-checks:
	@failed=0; \
	for check in $(OWN_CHECKS); do \
		if $(MAKE) --no-print-directory $$check; then \
			echo "own-checks: $$check passed"; \
		else \
			echo "own-checks: $$check FAILED"; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "own-checks: $$(($(words $(OWN_CHECKS)) - failed)) passed, $$failed failed"; \
	test $$failed -eq 0

# Kit cell models under the flavour names of the netlist. The kit ships RVT
# models only, and the flavours share their function.
KIT_CELL_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
CELL_MODELS := $(CHECKS_DIR)/cells/asap7sc7p5t_L.v $(CHECKS_DIR)/cells/asap7sc7p5t_SL.v
$(CHECKS_DIR)/cells/asap7sc7p5t_%.v:
	@test -n "$(KIT_CELL_MODELS)" || { echo "checks: no cell models under $(FLOW_HOME)"; exit 1; }
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(KIT_CELL_MODELS) > $@

CHECK_ENV = OPENROAD="$(OPENROAD)" SIMULATE_RTL="$(CHECK_SIMULATE)" \
	SIMULATE_GATES="$(CHECK_SIMULATE_GATES)" CELL_MODELS="$(CELL_MODELS)"

# scan shift through every chain
scan-sim: $(CELL_MODELS)
	$(CHECK_ENV) scripts/scan_shift.sh $(CHECKED_NETLIST) $(SCAN_CHAIN_LIST) $(CHECKS_DIR)/scan

# Two flops of chain 3 swapped in a copy of the netlist must fail that chain alone
scan-sim-bad: $(CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)/scan-bad
	tclsh tests/cases/scan_swapped_flops.tcl $(CHECKED_NETLIST) $(SCAN_CHAIN_LIST) \
		$(CHECKS_DIR)/scan-bad/swapped.v 3 100,400
	@if $(CHECK_ENV) scripts/scan_shift.sh $(CHECKS_DIR)/scan-bad/swapped.v $(SCAN_CHAIN_LIST) \
			$(CHECKS_DIR)/scan-bad/run > $(CHECKS_DIR)/scan-bad/run.log 2>&1; then \
		cat $(CHECKS_DIR)/scan-bad/run.log; \
		echo "scan-sim-bad: the check passed a netlist with swapped flops"; exit 1; \
	fi; \
	cat $(CHECKS_DIR)/scan-bad/run.log
	@grep -q '^scan_shift: chain 3 length .* FAIL' $(CHECKS_DIR)/scan-bad/run.log && \
		grep -q '^scan_shift: 15 passed, 1 failed$$' $(CHECKS_DIR)/scan-bad/run.log || \
		{ echo "scan-sim-bad: the check did not fail on chain 3 alone"; exit 1; }
	@echo "scan-sim-bad: the check failed on chain 3, as it must"

# four states from X on the RTL, the synthesized netlist and the layout netlist
xprop-sim: $(CELL_MODELS) $(SYNTH_NETLIST)
	$(CHECK_ENV) scripts/xprop.sh rtl $(CHECKS_DIR)/xprop/rtl $(RTL_FILES)
	$(CHECK_ENV) scripts/xprop.sh gates $(CHECKS_DIR)/xprop/synth $(SYNTH_NETLIST)
	$(CHECK_ENV) scripts/xprop.sh gates $(CHECKS_DIR)/xprop/layout $(CHECKED_NETLIST)

# Walk start released by the end of a clear sweep around a ring reset, on the
# level's own sources. The base revision has no walker, so the target fails there.
WALK_RESET_WALKER = $(filter %btb_walker.sv,$(RTL_FILES))
walk-reset-sim: THREADS = 2
walk-reset-sim: $(if $(PATCHED),$(BUILD)/design.mk)
	@test -n "$(WALK_RESET_WALKER)" || \
		{ echo "walk-reset-sim: FAIL $(LEVEL) has no walker in $(RTL_LIST), so there is no walk start to test"; exit 1; }
	$(CHECK_ENV) scripts/walk_reset.sh $(CHECKS_DIR)/walk-reset $(RTL_FILES)

# The half-response valid without its reset must leave controls unknown
XPROP_BAD_DIR := $(CHECKS_DIR)/xprop-bad
xprop-sim-bad:
	@rm -rf $(XPROP_BAD_DIR) && mkdir -p $(XPROP_BAD_DIR)
	cp -r rtl $(XPROP_BAD_DIR)/rtl
	patch -s -d $(XPROP_BAD_DIR) -p1 < tests/cases/xprop_half_valid_no_reset.patch
	@if $(CHECK_ENV) scripts/xprop.sh rtl $(XPROP_BAD_DIR)/run $(addprefix $(XPROP_BAD_DIR)/,$(RTL_FILES)) \
			> $(XPROP_BAD_DIR)/run.log 2>&1; then \
		cat $(XPROP_BAD_DIR)/run.log; \
		echo "xprop-sim-bad: the check passed a valid flop without its reset"; exit 1; \
	fi; \
	cat $(XPROP_BAD_DIR)/run.log
	@grep -q '^xprop: power-up: known controls FAIL' $(XPROP_BAD_DIR)/run.log || \
		{ echo "xprop-sim-bad: the check did not find the unknown controls after power-up"; exit 1; }
	@echo "xprop-sim-bad: the check failed on the unknown controls, as it must"

# SLVT share of the layout netlist
vt-share:
	tclsh scripts/vt_share.tcl $(CHECKED_NETLIST)

vt-share-bad:
	@if tclsh scripts/vt_share.tcl tests/cases/vt_share_over.v; then \
		echo "vt-share-bad: the check passed 40 % SLVT"; exit 1; \
	fi
	@echo "vt-share-bad: the check failed on 40 % SLVT, as it must"

# clock insertion and skew at each corner, one corner a session
# The bar is a share of the level's own period, so the level's constraints are read.
CLOCK_CORNERS := SS TT FF
CLOCK_SDC ?= $(FUNC_SDC)
clock_run = mkdir -p $(2) && CLOCK_DEF=$(CHECKED_DEF) CLOCK_SDC=$(CLOCK_SDC) CLOCK_CORNER=$(1) \
	CLOCK_RESULT=$(2)/$(1).txt $(3) $(OPENROAD) -exit -no_init -threads $(THREADS) \
	-log $(2)/$(1).log scripts/clock_report.tcl > /dev/null 2>&1; status=$$?; \
	grep '^clock_report:' $(2)/$(1).log || tail -n 5 $(2)/$(1).log

clock-report:
	@failed=0; \
	for corner in $(CLOCK_CORNERS); do \
		$(call clock_run,$$corner,$(CHECKS_DIR)/clock,); \
		test $$status -eq 0 || failed=$$((failed + 1)); \
	done; \
	echo "clock-report: $$((3 - failed)) corners passed, $$failed failed"; \
	test $$failed -eq 0

# A limit of 1 ps must fail the SRAM clock pins, which meet the specification's
# limit. The clocks are propagated on the placed layout too, so that the target
# can run before the layout is routed.
clock-report-bad:
	@$(call clock_run,SS,$(CHECKS_DIR)/clock-bad,CLOCK_PROPAGATE=1 CLOCK_LIMIT_SHARE=0 CLOCK_LIMIT_PS=1); \
	if [ $$status -eq 0 ]; then echo "clock-report-bad: the report passed a 1 ps limit"; exit 1; fi
	@grep -q '^clock_report: FAIL SS core_clk SRAM pins: .* limit 1.0 ps' $(CHECKS_DIR)/clock-bad/SS.log || \
		{ echo "clock-report-bad: the report did not hold the SRAM clock pins to the tightened limit"; exit 1; }
	@echo "clock-report-bad: the report failed on the tightened limit, as it must"

# A routed layout whose SRAM clock nets lost their wires must fail, and not time them as zero
UNROUTED_DEF := $(CHECKS_DIR)/clock-unrouted/unrouted_bank_clocks.def
clock-report-unrouted-bad:
	@mkdir -p $(CHECKS_DIR)/clock-unrouted
	CLOCK_DEF=$(CHECKED_DEF) CASE_DEF=$(UNROUTED_DEF) $(OPENROAD) -exit -no_init \
		-log $(CHECKS_DIR)/clock-unrouted/case.log tests/cases/unrouted_bank_clocks.tcl > /dev/null
	@grep '^unrouted_bank_clocks:' $(CHECKS_DIR)/clock-unrouted/case.log
	@$(call clock_run,SS,$(CHECKS_DIR)/clock-unrouted,CLOCK_DEF=$(UNROUTED_DEF)); \
	if [ $$status -eq 0 ]; then echo "clock-report-unrouted-bad: the report passed unrouted SRAM clock nets"; exit 1; fi
	@grep -q '^clock_report: FAIL SS: 8 nets with loads have no extracted parasitics' \
		$(CHECKS_DIR)/clock-unrouted/SS.log || \
		{ echo "clock-report-unrouted-bad: the report did not fail on the eight SRAM clock nets"; exit 1; }
	@echo "clock-report-unrouted-bad: the report failed on the unrouted SRAM clock nets, as it must"

# Broken copies of the RTL from tests/cases, each of which its bench test must fail.
# The final revision and the fast speed grade run them on their patched copies of the sources.
# The script and the copies come with the final revision's patch, so the base
# level has none and fails.
FINAL_BUILD := $(PATCHED)
BROKEN_SCRIPT := $(if $(FINAL_BUILD),$(PATCHED_SOURCE)/tb/run_broken.sh,tb/run_broken.sh)
bench-broken: $(if $(FINAL_BUILD),$(BUILD)/design.mk)
	@test -f $(BROKEN_SCRIPT) || { echo "bench-broken: $(LEVEL) has no broken copies, $(BROKEN_SCRIPT) is missing"; exit 1; }
	SIMULATE="$(SIMULATE)" $(if $(FINAL_BUILD),BENCH_ROOT=$(abspath $(PATCHED_SOURCE)) BENCH_WORK=$(abspath $(BUILD)/tb_work/broken)) \
		bash $(BROKEN_SCRIPT)
