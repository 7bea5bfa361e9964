# RELEASE FIGURES
# The final layout on sign-off's parasitics, one session for each mode and
# corner: the worst slews by mode (also with every case analysis removed, for
# the constant trees), the worst setup endpoints with the reset pins among
# them, recovery at the slow corner and removal at the fast one, the tie
# cells with the buffers on their nets, and each reset tree's stages and
# fanout. The layout is read as it stands and never made here.
FIGURES_DEF ?= $(FLOW_DIR)/5_final.def
FIGURES_OUT ?= $(REPORTS)/release_figures
FIGURES_SESSIONS ?= func=slow func=fast shift=slow capture=slow
FIGURES_COUNT ?= 20
FIGURES_LIMITS := --data-slew 1.0 --clock-slew 0.23 --reset-slack 1.0 --fanout 8
release_figures_table = python3 scripts/release_figures.py $(FIGURES_LIMITS)
.PHONY: release-figures release-figures-cases
release-figures:
	$(call need_file,$(FIGURES_DEF),release-figures)
	@rm -rf $(FIGURES_OUT)
	@mkdir -p $(FIGURES_OUT)
	@status=0; \
	for session in $(FIGURES_SESSIONS); do \
	  mode=$${session%%=*}; corner=$${session#*=}; \
	  CHECK_DEF=$(FIGURES_DEF) CHECK_CORNER=$$corner CHECK_MODE=$$mode FLOW_SDC=constraints/$$mode.sdc \
	    FLOW_REPORTS=$(FIGURES_OUT)/$${mode}_$$corner FIGURES_OUT=$(FIGURES_OUT)/$${mode}_$$corner.tsv FIGURES_COUNT=$(FIGURES_COUNT) \
	    $(call run_pnr,scripts/release_figures.tcl,$(FIGURES_OUT)/$${mode}_$$corner.log) || status=1; \
	  grep -h "^release_figures:\|^Error" $(FIGURES_OUT)/$${mode}_$$corner.log \
	    || { echo "FAIL release figures: the $$mode $$corner session printed nothing"; status=1; }; \
	done; \
	$(release_figures_table) --pending signoff/pending --rst $(FIGURES_OUT)/release_figures.rst \
	  $(foreach session,$(FIGURES_SESSIONS),$(FIGURES_OUT)/$(subst =,_,$(session)).tsv) || status=1; \
	exit $$status

# The tables of a layout must pass as written, and fail with a data or a
# clock slew over its limit, a reset pin among the worst setup endpoints, a
# recovery slack under the bound, a buffer on a tie net, a reset tree net
# over the fanout, a line that is not read and a table without its tie line.
FIGURES_CASES := tests/cases/release_figures
FIGURES_CASES_OUT := $(TESTS_DIR)/release_figures
release-figures-cases:
	@mkdir -p $(FIGURES_CASES_OUT)
	@$(release_figures_table) $(FIGURES_CASES)/func_slow.tsv $(FIGURES_CASES)/func_fast.tsv >$(FIGURES_CASES_OUT)/good.log \
	  || { cat $(FIGURES_CASES_OUT)/good.log; echo "release-figures-cases: the good case failed"; exit 1; }
	@awk -F'\t' -v OFS='\t' '$$1 == "slew" && !done {$$6 = "1.042"; done = 1} {print}' $(FIGURES_CASES)/func_slow.tsv >$(FIGURES_CASES_OUT)/slew.tsv
	@awk -F'\t' -v OFS='\t' '$$1 == "slew" && $$5 == "clock" && !done {$$6 = "0.390"; $$7 = "clkbuf_7_5__f_clock_trunk_tap_sw/A"; done = 1} {print}' $(FIGURES_CASES)/func_slow.tsv >$(FIGURES_CASES_OUT)/clock_slew.tsv
	@awk -F'\t' -v OFS='\t' '$$1 == "endpoint" && !done {$$4 = "reset"; done = 1} {print}' $(FIGURES_CASES)/func_slow.tsv >$(FIGURES_CASES_OUT)/reset_path.tsv
	@awk -F'\t' -v OFS='\t' '$$1 == "recovery" {$$4 = "+0.900"} {print}' $(FIGURES_CASES)/func_slow.tsv >$(FIGURES_CASES_OUT)/recovery.tsv
	@awk -F'\t' -v OFS='\t' '$$1 == "ties" {$$5 = "3"} {print}' $(FIGURES_CASES)/func_slow.tsv >$(FIGURES_CASES_OUT)/tie_buffers.tsv
	@awk -F'\t' -v OFS='\t' '$$1 == "reset_tree" && !done {$$6 = "9"; done = 1} {print}' $(FIGURES_CASES)/func_slow.tsv >$(FIGURES_CASES_OUT)/fanout.tsv
	@{ cat $(FIGURES_CASES)/func_slow.tsv; printf 'slack\tfunc\tslow\t0.5\n'; } >$(FIGURES_CASES_OUT)/unread.tsv
	@grep -v '^ties' $(FIGURES_CASES)/func_slow.tsv >$(FIGURES_CASES_OUT)/no_ties.tsv
	@for case in slew clock_slew reset_path recovery tie_buffers fanout unread no_ties; do \
	  if $(release_figures_table) $(FIGURES_CASES_OUT)/$$case.tsv $(FIGURES_CASES)/func_fast.tsv >$(FIGURES_CASES_OUT)/$$case.log; then \
	    echo "release-figures-cases: passed $$case.tsv, which it must fail"; exit 1; fi; \
	  grep -m1 '^FAIL' $(FIGURES_CASES_OUT)/$$case.log || { echo "release-figures-cases: $$case.tsv ended without a FAIL line"; exit 1; }; \
	done
	@echo "release-figures-cases: passes the layout's tables and fails the eight bad cases"

# SPEF TOTALS
# The delivered slow SPEF view against sign-off's slow extraction of the same
# layout, from a whole sign-off run's folder: total capacitance and
# resistance over every net and over the nets that both name.
SPEF_TOTALS_VIEW ?= $(VIEWS_DIR)/$(TOP)_slow.spef
SPEF_TOTALS_SIGNOFF ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
SPEF_TOTALS_OUT ?= $(REPORTS)/spef_totals.txt
.PHONY: spef-totals spef-totals-cases
spef-totals:
	$(call need_file,$(SPEF_TOTALS_VIEW),spef-totals)
	$(call need_file,$(SPEF_TOTALS_SIGNOFF),spef-totals)
	@mkdir -p $(dir $(SPEF_TOTALS_OUT))
	@python3 scripts/spef_totals.py $(SPEF_TOTALS_VIEW) $(SPEF_TOTALS_SIGNOFF) >$(SPEF_TOTALS_OUT) \
	  || { cat $(SPEF_TOTALS_OUT); echo "spef-totals: failed"; exit 1; }
	@cat $(SPEF_TOTALS_OUT)

# The small view of tests/cases/spef must give its two nets' 0.0336 pF and
# 20 ohm, and a copy without its capacitance unit, with a net left open or
# with a line that is not read must fail.
SPEF_CASES := tests/cases/spef
spef-totals-cases:
	@python3 scripts/spef_totals.py $(SPEF_CASES)/good.spef $(SPEF_CASES)/good.spef | grep -E "^every net +$(SPEF_CASES)/good.spef +2 +0.0336 +0.0200$$" \
	  >/dev/null || { echo "spef-totals-cases: good.spef does not total 2 nets, 0.0336 pF and 20 ohm"; exit 1; }
	@echo "spef-totals-cases: good.spef totals 2 nets, 0.0336 pF and 20 ohm"
	@for case in no_unit open_net unread_line; do \
	  status=0; out=$$(python3 scripts/spef_totals.py $(SPEF_CASES)/$$case.spef $(SPEF_CASES)/good.spef) || status=$$?; \
	  if [ $$status -ne 1 ] || ! echo "$$out" | grep -q "^spef_totals: FAIL "; then \
	    echo "spef-totals-cases: $$case.spef ended with status $$status: $$out"; exit 1; fi; \
	  echo "spef-totals-cases: $$case.spef fails: $${out#spef_totals: FAIL }"; \
	done
