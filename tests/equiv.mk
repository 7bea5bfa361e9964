# EQUIVALENCE WITH THE RTL
# The final netlist is proved in two steps that chain: the RTL against the
# synthesized netlist, with the synthesis stages as hints, and the synthesized
# netlist against the final one. Like the other gate-level checks, neither
# netlist is made here.
EQUIV_DIR := build/equiv
EQUIV_NETLIST ?= $(FLOW_DIR)/5_final.v
EQUIV_SYNTH_NETLIST ?= $(NETLIST)
EQUIV_STAGES ?= $(SYNTH_DIR)/reports/stages
EQUIV_TIMEOUT ?= $(shell echo $$(( $(EQUIV_WALL_S) + 300 )))

# Every clock of the design is listed. The block is checked in functional
# mode with scan_mode free, so the SRAM test bypass is proved too, and the
# scan outputs, which the RTL ties to 0, are left out.
EQUIV_CLOCKS := $(shell python3 -c 'import json; print(" ".join(clock["port"] for clock in json.load(open("$(DESIGN_JSON)"))["clocks"]))')
EQUIV_CONSTANTS := scan_en=0
EQUIV_SCAN_OUTPUTS := scan_out

.PHONY: equiv equiv-synth equiv-layout
.NOTPARALLEL: equiv
equiv: equiv-synth equiv-layout

# $(call equiv_inputs,FOLDER)
define equiv_inputs
	@rm -rf $(1)/in
	@mkdir -p $(1)/in
endef

# $(call drop_scan_outputs,NETLIST,COPY)
drop_scan_outputs = python3 tests/drop_outputs.py --top $(TOP) $(addprefix --port ,$(EQUIV_SCAN_OUTPUTS)) $(1) $(2)

# $(call equiv_run,FOLDER,STEP)
define equiv_run
	@echo "equiv-$(2): $(1)/equiv.log"
	@status=0; $(call run_equiv,$(1)/job.yaml,$(1)/equiv.log,$(EQUIV_TIMEOUT)) || status=$$?; \
	$(call equiv_summary,$(1)/equiv.log); \
	if [ $$status -eq 124 ]; then echo "equiv-$(2): stopped after $(EQUIV_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "equiv-$(2): exit status $$status, not proved"; exit 1; fi
endef

# RTL AND SYNTHESIZED NETLIST
EQUIV_SYNTH_DIR := $(EQUIV_DIR)/synth
equiv-synth:
	$(call need_file,$(EQUIV_SYNTH_NETLIST),equiv-synth)
	$(call need_file,$(EQUIV_STAGES)/hints.lec,equiv-synth)
	$(call equiv_inputs,$(EQUIV_SYNTH_DIR))
	@cp -r $(EQUIV_STAGES) $(EQUIV_SYNTH_DIR)/in/stages
	@$(call drop_scan_outputs,$(EQUIV_SYNTH_NETLIST),$(EQUIV_SYNTH_DIR)/in/netlist.v)
	@$(call run_equiv_reference,$(TOP),$(SLOW_LIBS),$(EQUIV_SCAN_OUTPUTS),$(EQUIV_SYNTH_DIR)/in/reference.v,$(RTL),$(EQUIV_SYNTH_DIR)/reference.log) \
	  || { tail -20 $(EQUIV_SYNTH_DIR)/reference.log; exit 1; }
	@$(call write_equiv_job,$(EQUIV_SYNTH_JOB),$(EQUIV_SYNTH_DIR)/job.yaml,$(TOP),in/reference.v,in/netlist.v,$(SLOW_LIBS),$(EQUIV_CLOCKS),$(EQUIV_CONSTANTS),in/stages)
	$(call equiv_run,$(EQUIV_SYNTH_DIR),synth)

# SYNTHESIZED AND FINAL NETLISTS
EQUIV_LAYOUT_DIR := $(EQUIV_DIR)/layout
equiv-layout:
	$(call need_file,$(EQUIV_SYNTH_NETLIST),equiv-layout)
	$(call need_file,$(EQUIV_NETLIST),equiv-layout)
	$(call equiv_inputs,$(EQUIV_LAYOUT_DIR))
	@$(call drop_scan_outputs,$(EQUIV_SYNTH_NETLIST),$(EQUIV_LAYOUT_DIR)/in/synthesized.v)
	@$(call drop_scan_outputs,$(EQUIV_NETLIST),$(EQUIV_LAYOUT_DIR)/in/final.v)
	@$(call write_equiv_job,$(EQUIV_LAYOUT_JOB),$(EQUIV_LAYOUT_DIR)/job.yaml,$(TOP),in/synthesized.v,in/final.v,$(SLOW_LIBS),$(EQUIV_CLOCKS),$(EQUIV_CONSTANTS))
	$(call equiv_run,$(EQUIV_LAYOUT_DIR),layout)
