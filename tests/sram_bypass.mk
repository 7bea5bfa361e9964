# SRAM TEST BYPASS
# Every capture register is checked against the bypass word that its macro's
# own pins give. The chain table is read afresh from the DEF, and the
# netlist and DEF are read as they stand and never made here.
SRAM_BYPASS_NETLIST ?= $(FINAL_NETLIST)
SRAM_BYPASS_DEF ?= $(FINAL_DEF)
SRAM_BYPASS_PATTERNS ?= 32
SRAM_BYPASS_DIR = $(TESTS_DIR)/sram_bypass
SRAM_BYPASS_CLOSING := sram_bypass: 11 passed, 0 failed

.PHONY: sram-bypass sram-bypass-cases

# $(call sram_bypass_prepare,NETLIST,DEF,FOLDER,CHECK)
define sram_bypass_prepare
	$(call need_file,$(1),$(4))
	$(call need_file,$(2),$(4))
	@mkdir -p $(3)
	@rm -f $(3)/scan_chains.txt $(3)/sram_bypass_sizes.svh $(3)/sram_bypass_access.svh $(3)/sram_bypass.f
	$(call write_scan_chains,$(2),$(3)/scan_chains.txt,$(3)/scan_chains.log)
	$(call need_file,$(3)/scan_chains.txt,$(4))
	@status=0; python3 tests/sram_bypass_map.py --netlist $(1) --chains $(3)/scan_chains.txt \
	  --models $(CELL_MODELS) $(SRAM_MODELS) --out $(3) --table $(3)/sram_bypass_map.tsv \
	  >$(3)/sram_bypass_map.log || status=$$?; \
	cat $(3)/sram_bypass_map.log; \
	if [ $$status -ne 0 ]; then echo "$(4): the map of $(1) failed"; exit 1; fi
	@printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(1) +incdir+$(3) tb/sram_bypass_tb.sv \
	  +patterns=$(SRAM_BYPASS_PATTERNS) >$(3)/sram_bypass.f
endef

sram-bypass:
	$(call sram_bypass_prepare,$(SRAM_BYPASS_NETLIST),$(SRAM_BYPASS_DEF),$(SRAM_BYPASS_DIR),sram-bypass)
	$(call checked_sim,$(SRAM_BYPASS_DIR)/sram_bypass.f,sram_bypass_tb,$(SRAM_BYPASS_DIR)/sram_bypass.log,$(SRAM_BYPASS_CLOSING))

# BAD PROCEDURE AND LOAD
# Each +bad_* case runs the full set of patterns on the netlist that
# sram-bypass passes. The bench must exit 1 with the case's message and
# still reach its closing line. With scan_mode held at 0 the capture
# registers load the SRAMs' own outputs, as on a netlist without the bypass,
# and every SRAM must fail.
SRAM_BYPASS_BAD_DIR = $(TESTS_DIR)/sram_bypass_bad
sram_bypass_comma := ,

# $(call sram_bypass_bad_case,NAME,PLUSARGS,MESSAGE)
define sram_bypass_bad_case
	@list=$(SRAM_BYPASS_BAD_DIR)/$(1).f; log=$(SRAM_BYPASS_BAD_DIR)/$(1).log; \
	{ cat $(SRAM_BYPASS_BAD_DIR)/sram_bypass.f; echo $(2); } >$$list; \
	status=0; timeout $(TEST_TIMEOUT) $(call run_sim_cells,$$list,sram_bypass_tb,$(TEST_SEED),$$log) || status=$$?; \
	if [ $$status -eq 0 ]; then echo "sram-bypass-cases: $(1) passed, which it must fail"; exit 1; fi; \
	if [ $$status -eq 124 ]; then echo "sram-bypass-cases: $(1) stopped after $(TEST_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 1 ]; then echo "sram-bypass-cases: $(1) ended with status $$status"; tail -20 $$log; exit 1; fi; \
	grep -q '^sram_bypass: ' $$log || { echo "sram-bypass-cases: $(1) stopped before its closing line"; exit 1; }; \
	grep -qE '$(3)' $$log || { echo "sram-bypass-cases: $(1) lacks '$(3)'"; exit 1; }; \
	echo "sram-bypass-cases: $(1) fails: $$(grep -m1 -oE '$(3)' $$log)"
endef

sram-bypass-cases:
	$(call sram_bypass_prepare,$(SRAM_BYPASS_NETLIST),$(SRAM_BYPASS_DEF),$(SRAM_BYPASS_BAD_DIR),sram-bypass-cases)
	$(call sram_bypass_bad_case,late_inputs,+bad_input_time=12,[a-z_0-9]+ changed at [0-9.]+ ns$(sram_bypass_comma) 12\.000 ns after the edge)
	$(call sram_bypass_bad_case,early_inputs,+bad_input_time=1,[a-z_0-9]+ changed at [0-9.]+ ns$(sram_bypass_comma) 1\.000 ns after the edge)
	$(call sram_bypass_bad_case,no_idle_cycle,+bad_idle_cycles=0,clk capture pulse at [0-9.]+ ns comes 35\.000 ns after the last scan_en change)
	$(call sram_bypass_bad_case,closed_gates,+bad_closed_gates,enable register \S+ holds 0 after the load$(sram_bypass_comma) not 1)
	$(call sram_bypass_bad_case,mission_mode,+bad_mission_mode,^sram_bypass: 0 passed$(sram_bypass_comma) 11 failed$$)
	@echo "sram-bypass-cases: fails all 5 bad cases"
