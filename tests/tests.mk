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

.PHONY: scan-sim xcheck xcheck-netlist xcheck-rtl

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
