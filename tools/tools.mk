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
# The tool's own commands and options, behind the flow_* procs that the
# layout scripts call.
PNR_HOOKS = tools/pnr_hooks.tcl
# Hooks of the view sessions alone, outside the layout stages' inputs.
VIEW_HOOKS = tools/view_hooks.tcl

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

# A run from a random start state: every register of the design's top module
# and below starts from a drawn value in two states.
# $(call run_sim_random,FILELIST,TOP,SEED,LOG,DESIGN_TOP)
run_sim_random = $(SIM_TOOL) sim -nospecify -D FUNCTIONAL --two-state=random:$(3) --two-state-module $(5) \
  -f $(1) --top $(2) --seed $(3) >$(4) 2>&1

# EQUIVALENCE
EQUIV_TOOL ?= eqcheck
EQUIV_VERSION = $(shell $(EQUIV_TOOL) --version 2>/dev/null | head -1)
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 900
EQUIV_SYNTH_JOB = tools/equiv_synth.yaml
EQUIV_LAYOUT_JOB = tools/equiv_layout.yaml

# The reference is the RTL flattened into word-level cells by the synthesis
# tool, without the outputs that the netlist lacks.
# $(call run_equiv_reference,TOP,LIBRARIES,REMOVED_OUTPUTS,REFERENCE,SOURCES,LOG)
run_equiv_reference = $(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(2)) $(addprefix --remove-port ,$(3)) \
  --threads $(EQUIV_THREADS) --findings $(basename $(4)).findings -o $(4) $(5) >$(6) 2>&1

# The job's paths are relative to its folder. Lists are written quoted, and
# constants as NAME=VALUE words become a map.
equiv_comma := ,
equiv_space := $() $()
equiv_list = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(foreach item,$(1),'$(item)')))
equiv_map = $(subst =,: ,$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(1))))
# $(call write_equiv_job,TEMPLATE,JOB,TOP,GOLDEN,CANDIDATE,LIBRARIES,CLOCKS,CONSTANTS[,HINTS])
write_equiv_job = sed -e 's|@TOP@|$(3)|g' -e 's|@GOLDEN@|$(4)|g' -e 's|@CANDIDATE@|$(5)|g' \
  -e "s|@LIBRARIES@|$(call equiv_list,$(6))|" -e "s|@CLOCKS@|$(call equiv_list,$(7))|" \
  -e 's|@CONSTANTS@|$(call equiv_map,$(8))|' -e 's|@HINTS@|$(9)|' \
  -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL_S@|$(EQUIV_WALL_S)|' $(1) >$(2) \
  && ! grep -n '@[A-Z_]*@' $(2)

# The checker refuses a path through a symbolic link and inputs in its
# working folder. It runs in the job's real folder, with the inputs in a
# folder below it. Exit status 0 alone is a proof: 1 is a difference, 2 no
# answer (a real difference can end so too), 3 to 5 inputs or job refused.
# $(call run_equiv,JOB,LOG,TIMEOUT_S)
run_equiv = (cd "$$(realpath $(dir $(1)))" && timeout $(3) $(EQUIV_TOOL) --config $(notdir $(1))) >$(2) 2>&1
# $(call equiv_summary,LOG)
equiv_summary = sed -n 's/^.*\] \(diagnosis: .*\|Verdict: .*\)$$/\1/p' $(1)

# OPEN TOOLS
OPENROAD ?= openroad
STA ?= sta
KLAYOUT ?= klayout
# A Python that imports KLayout's klayout.db module.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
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
