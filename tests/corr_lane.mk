# CORRELATOR LANE
# One lane against the bench's model of its registers, with random samples,
# taps and control sequences. The lane's clock gates are kit cells, so the
# cell models are read too.
CORR_LANE_DIR := build/lane_test
CORR_LANE_CYCLES ?= 20000
CORR_LANE_TIMEOUT ?= 60
CORR_LANE_CLOSING := ^corr_lane: [1-9][0-9]* results checked, 0 failed$$
CORR_LANE_FAILED := ^corr_lane: [0-9]+ results checked, [1-9][0-9]* failed$$

# Bit 26 of the second operand of the save_sum call inverted, a mutant that
# the design's bench leaves alive: lane 10's results never reach the loop
# unit, which reads offsets 48 and 48 + LOOP_QOFF alone.
CORR_LANE_MUTANT := s/save_sum = save_sum_of(level3\[0\], level3\[1\], level3\[2\]);/save_sum = save_sum_of(level3[0], level3[1] ^ (ACC_BITS'(1) << 26), level3[2]);/

.PHONY: corr-lane corr-lane-cases

# $(call corr_lane_list,LANE_SOURCE,FILELIST)
corr_lane_list = printf '%s\n' $(CELL_MODELS) rtl/elr_pkg.sv rtl/elr_clock_gate.sv $(1) tb/corr_lane_tb.sv \
  +cycles=$(CORR_LANE_CYCLES) >$(2)

# $(call corr_lane_run,FILELIST,LOG,CHECK)
# Leaves the simulator's exit status in status. A time-out fails the check.
corr_lane_run = echo "corr_lane_tb: $(2)"; \
  status=0; timeout $(CORR_LANE_TIMEOUT) $(call run_sim,$(1),corr_lane_tb,$(TEST_SEED),$(2)) || status=$$?; \
  if [ $$status -eq 124 ]; then echo "$(3): stopped after $(CORR_LANE_TIMEOUT) s"; exit 1; fi

corr-lane:
	@mkdir -p $(CORR_LANE_DIR)
	@$(call corr_lane_list,rtl/elr_corr_lane.sv,$(CORR_LANE_DIR)/corr_lane.f)
	@log=$(CORR_LANE_DIR)/corr_lane.log; \
	$(call corr_lane_run,$(CORR_LANE_DIR)/corr_lane.f,$$log,corr-lane); \
	grep -v ': warning: ' $$log | head -40 || true; \
	if [ $$status -ne 0 ]; then echo "corr-lane: simulator exit status $$status"; exit 1; fi; \
	grep -qE '$(CORR_LANE_CLOSING)' $$log || { echo "corr-lane: no closing line with 0 failed"; exit 1; }

# The bench must exit 1 on the mutant and reach its closing line with
# failures counted, so that a compile error does not pass for a catch.
corr-lane-cases:
	@mkdir -p $(CORR_LANE_DIR)
	@sed "$(CORR_LANE_MUTANT)" rtl/elr_corr_lane.sv >$(CORR_LANE_DIR)/elr_corr_lane.sv
	@changed=$$(diff rtl/elr_corr_lane.sv $(CORR_LANE_DIR)/elr_corr_lane.sv | grep -c '^>' || true); \
	if [ "$$changed" -ne 1 ]; then echo "corr-lane-cases: the edit changed $$changed lines, not 1"; exit 1; fi
	@$(call corr_lane_list,$(CORR_LANE_DIR)/elr_corr_lane.sv,$(CORR_LANE_DIR)/corr_lane_mutant.f)
	@log=$(CORR_LANE_DIR)/corr_lane_mutant.log; \
	$(call corr_lane_run,$(CORR_LANE_DIR)/corr_lane_mutant.f,$$log,corr-lane-cases); \
	if [ $$status -eq 0 ]; then echo "corr-lane-cases: the mutant passed, which it must fail"; exit 1; fi; \
	if [ $$status -ne 1 ]; then echo "corr-lane-cases: simulator exit status $$status"; tail -20 $$log; exit 1; fi; \
	grep -m3 '^ERROR' $$log || true; \
	grep -E '$(CORR_LANE_FAILED)' $$log || { echo "corr-lane-cases: the mutant stopped before its closing line"; tail -20 $$log; exit 1; }; \
	echo "corr-lane-cases: the inverted save-sum bit fails, as it must"
