# Command lines of the project's tools. Everything else in the build names
# only these variables, so that another tool set needs only a new copy of
# this file and of the synthesis script.

THREADS ?= 8

# SYNTHESIS
SYNTH_TOOL ?= gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_VERSION = $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -1)
# $(call run_synth,LOG)
run_synth = $(SYNTH_TOOL) --run-record $(1:.log=.record.json) $(SYNTH_SCRIPT) >$(1) 2>&1

# PLACE AND ROUTE
PNR_TOOL ?= laypnr
PNR_VERSION = $(shell $(PNR_TOOL) --version 2>/dev/null | head -1)
# $(call run_pnr,SCRIPT,LOG)
run_pnr = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit -log $(2) $(1) >/dev/null 2>&1

# SIMULATION
SIM_TOOL ?= poppy
SIM_VERSION = $(shell $(SIM_TOOL) --version 2>/dev/null | head -1)
# $(call run_sim,FILELIST,TOP,SEED,LOG)
run_sim = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) >$(4) 2>&1
# Runs on the kit's cell models leave out their specify blocks, which hold
# no delays without SDF. FUNCTIONAL picks the SRAM models' behavioural view.
SIM_THREADS ?= 4
# $(call run_sim_cells,FILELIST,TOP,SEED,LOG)
run_sim_cells = $(SIM_TOOL) sim -nospecify -D FUNCTIONAL --threads $(SIM_THREADS) -f $(1) --top $(2) --seed $(3) >$(4) 2>&1

# EQUIVALENCE
EQUIV_TOOL ?= eqcheck
EQUIV_VERSION = $(shell $(EQUIV_TOOL) --version 2>/dev/null | head -1)
# $(call run_equiv,JOB,LOG)
run_equiv = $(EQUIV_TOOL) --config $(1) >$(2) 2>&1

# OPEN TOOLS
OPENROAD ?= openroad
KLAYOUT ?= klayout
SIGNOFF ?= signoff

# ROUTED LAYOUT GATES
# $(call run_route_gate,ROUTE_LOG,FINAL_LOG,PENDING)
run_route_gate = python3 tools/route_gate.py $(1) $(2) $(3)

# TOOL CHECK
# Every tool that the build and CI call must be on the path.
TOOLS_NEEDED = $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL) $(OPENROAD) $(KLAYOUT) $(SIGNOFF) verilator sta python3
.PHONY: tools-check
tools-check:
	@for tool in $(TOOLS_NEEDED); do command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@echo "synthesis: $(SYNTH_VERSION)"
	@echo "place and route: $(PNR_VERSION)"
	@echo "simulation: $(SIM_VERSION)"
	@echo "equivalence: $(EQUIV_VERSION)"
