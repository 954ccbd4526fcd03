# Tool command lines

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4

# slow-corner Liberty, LVT first, SLVT for late paths, the SRAM last
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBERTY := \
	$(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE, \
		$(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz))) \
	$(ASAP7_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	$(ASAP7_LIB)/fakeram_256x128.lib

# every cell that the layout may add, SLVT flops from timing repair among them
LAYOUT_LIBERTY := $(filter-out %fakeram_256x128.lib,$(SLOW_LIBERTY)) \
	$(ASAP7_LIB)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
	$(ASAP7_LIB)/fakeram_256x128.lib

# versions, hashed into the stage stamps
SYNTHESIS_VERSION = $(shell gatesyn --version 2>/dev/null | head -n 1)
ROUTER_VERSION = $(shell laypnr --version 2>/dev/null | head -n 1)
SIMULATOR_VERSION = $(shell poppy --version 2>/dev/null | head -n 1)
EQUIVALENCE_VERSION = $(shell eqcheck --version 2>/dev/null | head -n 1)

# router, for the layout stages: $(ROUTER) SCRIPT
ROUTER = laypnr -exit -no_init -threads $(THREADS)

# simulator, for benches of the project's own: $(SIMULATE) -f FILES.f --top TOP --seed N
SIMULATE = poppy sim
VERILATE = poppy verilate

# simulator, for the own checks, which start every register and memory at X:
# $(CHECK_SIMULATE) -f FILES.f --top TOP, and for netlists with the kit's cell
# models, whose specify blocks are left out, $(CHECK_SIMULATE_GATES)
CHECK_SIMULATE = poppy sim --threads $(THREADS)
CHECK_SIMULATE_GATES = poppy sim --threads $(THREADS) -nospecify

# synthesis
define run_synthesis
	@echo "synthesis: $(TOP) from $(words $(RTL_FILES)) files, $(THREADS) threads, log in $(SYNTH_RUN)/synth.log"
	@rm -rf $(SYNTH_RUN)
	@mkdir -p $(SYNTH_RUN)
	@gatesyn tools/synth.tcl $(TOP) $(SYNTH_RUN) $(FUNC_SDC) $(THREADS) \
		$(addprefix -L,$(SLOW_LIBERTY)) $(addprefix -I,$(RTL_INCLUDES)) $(RTL_FILES) \
		> $(SYNTH_RUN)/synth.log 2>&1 \
		|| { tail -n 40 $(SYNTH_RUN)/synth.log; echo "synthesis: failed"; exit 1; }
	@grep -E '^synthesis:|FLOW-04[02]' $(SYNTH_RUN)/synth.log
endef

# Equivalence of a netlist to the RTL: $(call run_equivalence,NETLIST)
# The checker refuses paths through a link and inputs in its own folder, so it
# runs in the resolved build folder with every input in in/ below it.
define run_equivalence
	@echo "equivalence: $(1) against the RTL, log in $(EQUIV_DIR)/run.log"
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	@echo "equivalence: reference without scan_out"
	@gatesyn ref --top $(TOP) $(addprefix --lib ,$(LAYOUT_LIBERTY)) --remove-port scan_out \
		--findings $(EQUIV_DIR)/in/reference.found $(addprefix -I ,$(RTL_INCLUDES)) \
		-o $(EQUIV_DIR)/in/reference.v $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1 \
		|| { cat $(EQUIV_DIR)/reference.log; exit 1; }
	@tclsh tools/strip_ports.tcl $(1) $(EQUIV_DIR)/in/netlist.v $(TOP) scan_out
	@cp -r $(SYNTH_RUN)/stages $(EQUIV_DIR)/in/stages
	@golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/in/reference.found; then \
		golden_x=dont_care; echo "equivalence: the RTL leaves values open, so golden_x is dont_care"; \
	fi; \
	sed -e "s|@LIBERTY@|$(LIBERTY_LIST)|" -e "s|@GOLDEN_X@|$$golden_x|" \
		-e "s|@BUDGET@|$(EQUIV_BUDGET)|" -e "s|@THREADS@|$(THREADS)|" \
		tools/equivalence.yaml.in > $(EQUIV_DIR)/job.yaml
	@cd $$(realpath $(EQUIV_DIR)) && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
		grep -E 'Verdict|Found difference' run.log; \
		if [ $$status -ne 0 ]; then echo "equivalence: ended with $$status, and only 0 passes"; fi; \
		exit $$status; }
endef

EQUIV_BUDGET ?= 1200
empty :=
space := $(empty) $(empty)
comma := ,
LIBERTY_LIST = $(subst $(space),$(comma)$(space),$(strip $(foreach file,$(LAYOUT_LIBERTY),'$(file)')))
