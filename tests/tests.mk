# GATE-LEVEL CHECKS
# The final netlist is read as it stands and never made here, so that a
# missing netlist fails the check instead of starting the layout flow.
TESTS_DIR := build/tests
FINAL_NETLIST ?= $(FLOW_DIR)/5_final.v
SCAN_CHAIN_LOG ?= $(LOGS)/2_place.log
TEST_SEED ?= 1
TEST_TIMEOUT ?= 600
CELL_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)
SRAM_MODELS := $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(foreach macro,$(MACROS),$(SRAM_DIR)/verilog/$(macro).v)

.PHONY: scan-sim scan-capture scan-capture-cases throughput reset-start xcheck xcheck-netlist xcheck-rtl

# $(call need_file,FILE,CHECK)
define need_file
	@test -s $(1) || { echo "$(2): $(1) is missing"; exit 1; }
endef

# $(call checked_sim,FILELIST,TOP,LOG,CLOSING_LINE)
# A time-out, a crash or a run without its closing line fails like a failed check.
define checked_sim
	@echo "$(2): $(3)"
	@status=0; timeout $(TEST_TIMEOUT) $(call run_sim_cells,$(1),$(2),$(TEST_SEED),$(3)) || status=$$?; \
	grep -v ': warning: ' $(3) || true; \
	if [ $$status -eq 124 ]; then echo "$(2): stopped after $(TEST_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "$(2): simulator exit status $$status"; exit 1; fi; \
	grep -qx '$(4)' $(3) || { echo "$(2): closing line '$(4)' not found"; exit 1; }
endef

# SCAN SHIFT
# Every chain is flushed in shift mode, and its length is taken from the
# scan step's lines in the placement log.
SCAN_CLOSING := scan_shift: 16 passed, 0 failed

scan-sim:
	$(call need_file,$(FINAL_NETLIST),scan-sim)
	$(call need_file,$(SCAN_CHAIN_LOG),scan-sim)
	@mkdir -p $(TESTS_DIR)
	@printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(FINAL_NETLIST) tb/scan_shift_tb.sv >$(TESTS_DIR)/scan_shift.f
	@sed -n 's/^Scan: chain \([0-9]*\) has \([0-9]*\) registers.*/+chain_length_\1=\2/p' $(SCAN_CHAIN_LOG) >>$(TESTS_DIR)/scan_shift.f
	$(call checked_sim,$(TESTS_DIR)/scan_shift.f,scan_shift_tb,$(TESTS_DIR)/scan_shift.log,$(SCAN_CLOSING))

# SCAN CAPTURE
# Every chain is loaded with random bits, clocked once with scan_en low and
# unloaded. The expected capture comes from the synthesized netlist, which
# the equivalence checker proves equal to the final one: it takes the same
# state register by register, the same inputs and the same clock edges. The
# chain table is read afresh from the final DEF as it stands.
SYNTH_NETLIST ?= $(NETLIST)
FINAL_DEF ?= $(FLOW_DIR)/5_final.def
SCAN_PATTERNS ?= 4
SCAN_CAPTURE_DIR := $(TESTS_DIR)/scan_capture
SCAN_CAPTURE_CHAINS ?= $(SCAN_CAPTURE_DIR)/scan_chains.txt
SCAN_CAPTURE_CLOSING := scan_capture: 16 passed, 0 failed

scan-capture:
	$(call need_file,$(FINAL_NETLIST),scan-capture)
	$(call need_file,$(FINAL_DEF),scan-capture)
	$(call need_file,$(SYNTH_NETLIST),scan-capture)
	@mkdir -p $(SCAN_CAPTURE_DIR)
	$(call write_scan_chains,$(FINAL_DEF),$(SCAN_CAPTURE_DIR)/scan_chains.txt,$(SCAN_CAPTURE_DIR)/scan_chains.log)
	$(call need_file,$(SCAN_CAPTURE_CHAINS),scan-capture)
	@python3 tests/scan_reference.py --top $(TOP) --chains $(SCAN_CAPTURE_CHAINS) --reference $(SYNTH_NETLIST) \
	  --device $(FINAL_NETLIST) --out $(SCAN_CAPTURE_DIR)
	@printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(FINAL_NETLIST) $(SCAN_CAPTURE_DIR)/$(TOP)_reference.v \
	  +incdir+$(SCAN_CAPTURE_DIR) tb/scan_capture_tb.sv +patterns=$(SCAN_PATTERNS) >$(SCAN_CAPTURE_DIR)/scan_capture.f
	$(call checked_sim,$(SCAN_CAPTURE_DIR)/scan_capture.f,scan_capture_tb,$(SCAN_CAPTURE_DIR)/scan_capture.log,$(SCAN_CAPTURE_CLOSING))

# Each case breaks the tester's procedure in one way. The bench must exit 1
# with the case's message and still reach its tester timing line. The
# cases reuse the file lists that scan-sim and scan-capture wrote.
SCAN_TIMING_CASES := tests/cases/scan_timing.txt
SCAN_TIMING_DIR := $(TESTS_DIR)/scan_timing

scan-capture-cases:
	$(call need_file,$(SCAN_CAPTURE_DIR)/scan_capture.f,scan-capture-cases)
	$(call need_file,$(TESTS_DIR)/scan_shift.f,scan-capture-cases)
	@mkdir -p $(SCAN_TIMING_DIR)
	@count=0; while read -r name bench plusargs message; do \
	  case $$bench in \
	    capture) base=$(SCAN_CAPTURE_DIR)/scan_capture.f; top=scan_capture_tb ;; \
	    shift) base=$(TESTS_DIR)/scan_shift.f; top=scan_shift_tb ;; \
	    *) echo "scan timing: case $$name names no bench"; exit 1 ;; \
	  esac; \
	  list=$(SCAN_TIMING_DIR)/$$name.f; log=$(SCAN_TIMING_DIR)/$$name.log; \
	  { grep -v '^+patterns=' $$base; echo $$plusargs | tr , '\n'; } >$$list; \
	  status=0; timeout $(TEST_TIMEOUT) $(call run_sim_cells,$$list,$$top,$(TEST_SEED),$$log) || status=$$?; \
	  if [ $$status -eq 0 ]; then echo "scan timing: $$name passed, which it must fail"; exit 1; fi; \
	  if [ $$status -ne 1 ]; then echo "scan timing: $$name ended with status $$status"; exit 1; fi; \
	  grep -q '^tester timing: ' $$log || { echo "scan timing: $$name stopped before its tester timing line"; exit 1; }; \
	  grep -qE "$$message" $$log || { echo "scan timing: $$name lacks '$$message'"; exit 1; }; \
	  echo "scan timing: $$name fails: $$(grep -m1 -oE "$$message" $$log)"; \
	  count=$$((count + 1)); \
	done <$(SCAN_TIMING_CASES); \
	[ $$count -gt 0 ] || { echo "scan timing: $(SCAN_TIMING_CASES) holds no case"; exit 1; }; \
	echo "scan timing: fails all $$count bad cases"

# THROUGHPUT
# The workload run of the design's bench, on the RTL and on the final
# netlist with scan_mode and scan_en low. Its FIGURE lines must agree, and
# update_cycles x lanes must stay within the specification's update goal.
bench_key = $(shell python3 -c 'import json; v = json.load(open("$(DESIGN_JSON)"))["bench"].get("$(1)") or ""; print(" ".join(v) if isinstance(v, list) else v)')
BENCH_TOP := $(call bench_key,top)
BENCH_FILES := $(call bench_key,files)
BENCH_RUNS := $(call bench_key,plusargs)
BENCH_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')
WORKLOAD_RUN := +test=workload
UPDATE_GOAL := 105600
THROUGHPUT_FIGURES := update_cycles lanes update_latency
THROUGHPUT_DIR := $(TESTS_DIR)/throughput
# The netlist has no packages, so the bench takes its sizes from the RTL's.
RTL_PACKAGES := $(filter %_pkg.sv,$(RTL))

throughput:
	$(call need_file,$(FINAL_NETLIST),throughput)
	@test -n "$(filter $(WORKLOAD_RUN),$(BENCH_RUNS))" || { echo "throughput: $(DESIGN_JSON) runs no $(WORKLOAD_RUN)"; exit 1; }
	@mkdir -p $(THROUGHPUT_DIR)
	@printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(RTL) $(BENCH_FILES) \
	  $(WORKLOAD_RUN) +period_ns=$(BENCH_PERIOD) >$(THROUGHPUT_DIR)/rtl.f
	@printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(RTL_PACKAGES) $(FINAL_NETLIST) $(BENCH_FILES) \
	  $(WORKLOAD_RUN) +period_ns=$(BENCH_PERIOD) >$(THROUGHPUT_DIR)/netlist.f
	$(call checked_sim,$(THROUGHPUT_DIR)/rtl.f,$(BENCH_TOP),$(THROUGHPUT_DIR)/rtl.log,BENCH PASS)
	$(call checked_sim,$(THROUGHPUT_DIR)/netlist.f,$(BENCH_TOP),$(THROUGHPUT_DIR)/netlist.log,BENCH PASS)
	@python3 tests/compare_figures.py $(addprefix --figure ,$(THROUGHPUT_FIGURES)) --product update_cycles lanes \
	  --limit $(UPDATE_GOAL) $(THROUGHPUT_DIR)/rtl.log $(THROUGHPUT_DIR)/netlist.log

# RESET FROM A RANDOM START
# The design's bench reads every station and interferer shadow word after the
# core reset, in runs that start from random register values. A clock gate
# that stays closed in reset leaves such a word at its drawn value whenever
# the register file's reset net starts low.
RESET_START_SEEDS ?= $(shell seq 1 16)
RESET_START_DIR := $(TESTS_DIR)/reset_start

reset-start:
	@mkdir -p $(RESET_START_DIR)
	@printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(RTL) $(BENCH_FILES) +test=reset_values >$(RESET_START_DIR)/reset_start.f
	@failed=0; for seed in $(RESET_START_SEEDS); do \
	  log=$(RESET_START_DIR)/seed_$$seed.log; status=0; \
	  timeout $(TEST_TIMEOUT) $(call run_sim_random,$(RESET_START_DIR)/reset_start.f,$(BENCH_TOP),$$seed,$$log,$(TOP)) || status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $$log; then \
	    echo "reset-start: seed $$seed failed (exit status $$status)"; grep -m 3 '^ERROR' $$log; failed=$$((failed + 1)); fi; \
	done; \
	echo "reset-start: $$(( $(words $(RESET_START_SEEDS)) - failed )) passed, $$failed failed"; test $$failed -eq 0

# RESET FROM UNKNOWN STATE
RESET_CLOSING := reset_x: 5 passed, 0 failed

xcheck: xcheck-netlist xcheck-rtl

xcheck-netlist:
	$(call need_file,$(FINAL_NETLIST),xcheck)
	@mkdir -p $(TESTS_DIR)
	@printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(FINAL_NETLIST) tb/reset_x_tb.sv +view=netlist >$(TESTS_DIR)/reset_x_netlist.f
	$(call checked_sim,$(TESTS_DIR)/reset_x_netlist.f,reset_x_tb,$(TESTS_DIR)/reset_x_netlist.log,$(RESET_CLOSING))

# The clock gates of the RTL are kit cells, so the RTL runs with the cell models too.
xcheck-rtl:
	@mkdir -p $(TESTS_DIR)
	@printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(RTL) tb/reset_x_tb.sv +view=rtl >$(TESTS_DIR)/reset_x_rtl.f
	$(call checked_sim,$(TESTS_DIR)/reset_x_rtl.f,reset_x_tb,$(TESTS_DIR)/reset_x_rtl.log,$(RESET_CLOSING))
