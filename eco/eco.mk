# SRAM TEST BYPASS
# Release 1.3 is release 1.2's routed database with the SRAM test bypass
# added by script. Release 1.2's RTL, constraints and layout scripts stay as
# they are; the patched RTL is a copy under build/eco/src, and the ECO's
# layout and hand-off views sit under build/eco.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/sram_bypass.patch
ECO_DESIGN := eco/design.json
ECO_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_FLOW := $(ECO_DIR)/flow
ECO_VIEWS := $(ECO_DIR)/views
ECO_NETLIST := $(ECO_DIR)/synth/$(TOP).v
# The start of the ECO is release 1.2's final database, wherever this make
# runs from.
FROZEN_FLOW := build/flow
FROZEN_FINAL := $(FROZEN_FLOW)/5_final.odb

.PHONY: eco-slews eco-src eco-synth eco-measure eco-layout eco-views eco-checks eco-ci signoff-eco eco-identity

# PATCHED SOURCES
eco-src: $(ECO_RTL)
$(ECO_SRC)/patch.stamp: $(ECO_PATCH) $(wildcard rtl/*.sv) FORCE
	$(call stamp,patch -p1)
$(ECO_RTL) &: $(ECO_SRC)/patch.stamp
	@rm -rf $(ECO_SRC)/rtl
	@mkdir -p $(ECO_SRC)
	@cp -r rtl $(ECO_SRC)/
	@patch -s -p1 -d $(ECO_SRC) <$(ECO_PATCH)
	@echo "eco: $(ECO_PATCH) applied to a copy of rtl/ in $(ECO_SRC)"

# PATCHED SYNTHESIS
# The frozen synthesis script on the patched RTL. Release 1.3 signed off
# with it as the synthesized netlist; it maps logic that the patch leaves
# alone anew, and nothing reads it now.
eco-synth: $(ECO_RTL)
	@$(MAKE) --no-print-directory DESIGN_JSON=$(ECO_DESIGN) SYNTH_DIR=$(ECO_DIR)/synth $(ECO_NETLIST)

# LOGICAL ECO
# Release 1.2's synthesized netlist, as the frozen synthesis script makes it,
# with the bypass muxes and XOR gates added under the ECO stage's names, and
# nothing else changed. It is the synthesized netlist of the ECO's sign-off,
# the reference of the scan capture test and the netlist that the
# equivalence checks prove equal to the patched RTL and to the ECO's layout.
FROZEN_SYNTH := build/synth
FROZEN_NETLIST := $(FROZEN_SYNTH)/$(TOP).v
ECO_LOGICAL_DIR := $(ECO_DIR)/logical
ECO_LOGICAL := $(ECO_LOGICAL_DIR)/$(TOP).v
.PHONY: eco-logical
eco-logical: $(ECO_LOGICAL)
$(ECO_LOGICAL_DIR)/logical.stamp: $(FROZEN_NETLIST) eco/logical_eco.tcl eco/settings.tcl $(SLOW_LIBS) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) FORCE
	$(call stamp,$(PNR_STAMP))
$(ECO_LOGICAL): $(ECO_LOGICAL_DIR)/logical.stamp
	@echo "eco-logical: eco/logical_eco.tcl on $(FROZEN_NETLIST)"
	@ECO_LOGICAL_INPUT=$(FROZEN_NETLIST) ECO_LOGICAL_OUTPUT=$@ \
	  $(call run_pnr,eco/logical_eco.tcl,$(ECO_LOGICAL_DIR)/logical_eco.log) \
	  || { tail -20 $(ECO_LOGICAL_DIR)/logical_eco.log; exit 1; }
	@grep -h "^logical eco: [0-9]* muxes" $(ECO_LOGICAL_DIR)/logical_eco.log

# READ PATHS BEFORE THE CHANGE
# Each A_DOUT net of release 1.2's final layout with its loads, its routed
# length and load, and the setup slack through it at the slow corner, timed
# as sign-off reads the layout. The mux cell and its drive follow from it.
ECO_MEASURE_DEF ?= $(FROZEN_FLOW)/5_final.def
ECO_MEASURE_OUT ?= $(ECO_DIR)/reports/sram_reads_before.tsv
eco-measure:
	$(call need_file,$(ECO_MEASURE_DEF),eco-measure)
	@mkdir -p $(dir $(ECO_MEASURE_OUT))
	@CHECK_DEF=$(ECO_MEASURE_DEF) CHECK_CORNER=slow SRAM_READS_OUT=$(ECO_MEASURE_OUT) FLOW_REPORTS=$(dir $(ECO_MEASURE_OUT)) \
	  $(call run_pnr,scripts/sram_reads.tcl,$(ECO_MEASURE_OUT:.tsv=.log)) \
	  || { grep -h "^FAIL\|^Error" $(ECO_MEASURE_OUT:.tsv=.log) || tail -5 $(ECO_MEASURE_OUT:.tsv=.log); exit 1; }
	@grep -h "^sram reads:" $(ECO_MEASURE_OUT:.tsv=.log)
	@python3 eco/sram_reads.py $(ECO_MEASURE_OUT)

# Data slews above a listing limit at the slow corner, on sign-off's
# parasitics, for run 14 and the ECO. The constraints set no transition
# limit, so only the Liberty limits judge them.
SLEWS_LISTING_LIMIT ?= 1.5
eco-slews:
	$(call need_file,$(FROZEN_FLOW)/5_final.def,eco-slews)
	$(call need_file,$(ECO_FLOW)/5_final.def,eco-slews)
	@mkdir -p $(ECO_DIR)/reports/slews_release_1.2 $(ECO_DIR)/reports/slews_final
	@for side in release_1.2=$(FROZEN_FLOW) final=$(ECO_FLOW); do \
	  out=$(ECO_DIR)/reports/slews_$${side%%=*}; \
	  CHECK_DEF=$${side#*=}/5_final.def CHECK_CORNER=slow FLOW_REPORTS=$$out SLEWS_OUT=$$out/max_slew.rpt \
	    SLEWS_LISTING_LIMIT=$(SLEWS_LISTING_LIMIT) $(call run_pnr,scripts/slews.tcl,$$out/slews.log) \
	    || { tail -5 $$out/slews.log; exit 1; }; \
	  grep -h "^slews:" $$out/slews.log || { echo "eco-slews: no result in $$out/slews.log"; exit 1; }; \
	done

# ECO STAGES
# The cells are added and routed on release 1.2's final database, then hold
# is repaired on the new paths; each step writes its database. Fill, checks
# and the final reports are release 1.2's finish stage, run on this folder.
ECO_SETUP := $(SETUP) flow/settings/route.tcl flow/settings/eco.tcl flow/reading.tcl eco/sram_bypass.tcl eco/settings.tcl
# $(call eco_stage,STEP,INPUT)
define eco_stage
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	@echo "$(basename $(@F)): eco/sram_bypass.tcl, $(1)"
	@FLOW_INPUT=$(2) FLOW_OUTPUT=$(basename $@) FLOW_TREE_BUILT=1 FLOW_REPORTS=$(ECO_FLOW)/reports ECO_STEP=$(1) \
	  $(call run_pnr,eco/sram_bypass.tcl,$(ECO_FLOW)/logs/$(basename $(@F)).log) \
	  || { tail -30 $(ECO_FLOW)/logs/$(basename $(@F)).log; exit 1; }
	@grep -h "^eco:\|^wns\|^tns\|Number of violations = \|net violations" $(ECO_FLOW)/logs/$(basename $(@F)).log | tail -12 || true
endef

$(ECO_FLOW)/eco_1_insert.stamp: $(FROZEN_FINAL) $(ECO_SETUP) FORCE
	$(call stamp,$(PNR_STAMP) insert)
$(ECO_FLOW)/eco_1_insert.odb $(ECO_FLOW)/eco_1_insert.def &: $(ECO_FLOW)/eco_1_insert.stamp
	$(call eco_stage,insert,$(FROZEN_FINAL))

$(ECO_FLOW)/eco_2_repair.stamp: $(ECO_FLOW)/eco_1_insert.odb $(ECO_SETUP) FORCE
	$(call stamp,$(PNR_STAMP) repair)
$(ECO_FLOW)/eco_2_repair.odb $(ECO_FLOW)/eco_2_repair.def &: $(ECO_FLOW)/eco_2_repair.stamp
	$(call eco_stage,repair,$(ECO_FLOW)/eco_1_insert.odb)

# The finish stage, GDS and views of release 1.2's rules, on the ECO's folders.
ECO_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW) VIEWS_DIR=$(ECO_VIEWS) ROUTED=eco_2_repair \
  DESIGN_JSON=$(ECO_DESIGN) SYNTH_DIR=$(ECO_DIR)/synth
eco-layout: $(ECO_FLOW)/eco_2_repair.odb
	@$(ECO_MAKE) $(ECO_FLOW)/5_final.odb $(ECO_FLOW)/$(TOP).gds

# HAND-OFF VIEWS AND PICTURE
# The delivered views are the ECO's.
eco-views: eco-layout
	@$(ECO_MAKE) views
	@$(ECO_MAKE) picture

# ROUTED LAYOUT GATES
# Router DRC and antennas of both ECO steps, and timing as sign-off reads the
# final database.
.PHONY: eco-route-gate
eco-route-gate: eco-layout
	$(call run_route_gate,$(ECO_FLOW)/logs/eco_1_insert.log,$(ECO_FLOW)/logs/5_final.log,signoff/pending)
	$(call run_route_gate,$(ECO_FLOW)/logs/eco_2_repair.log,$(ECO_FLOW)/logs/5_final.log,signoff/pending)

# CHECKS ON THE ECO'S LAYOUT
# The release's own checks with the ECO's folders. The chains are release
# 1.2's, so their lengths come from its placement log. The logical ECO
# netlist stands where release 1.2's checks read the synthesized netlist:
# equivalence proves the patched RTL equal to it and it equal to the final
# netlist, with scan_mode free since the bypass is live in scan mode, and
# release 1.2's synthesis stages guide the first proof (a guide only: the
# proof takes nothing in them as true).
ECO_CHECK_MAKE = $(ECO_MAKE) TESTS_DIR=$(ECO_DIR)/tests EQUIV_DIR=$(ECO_DIR)/equiv EQUIV_CONSTANTS=scan_en=0 \
  SYNTH_NETLIST=$(ECO_LOGICAL) EQUIV_SYNTH_NETLIST=$(ECO_LOGICAL) EQUIV_STAGES=$(FROZEN_SYNTH)/reports/stages \
  SCAN_CHAIN_LOG=$(FROZEN_FLOW)/logs/2_place.log CHECK_STAGES=final PORT_TABLE_OUT=$(ECO_DIR)/reports/port_table \
  WINDOWS_OUT=$(ECO_DIR)/reports/test_windows
ECO_CHECKS := check-floorplan check-clock-tree check-feed-points scan-enable scan-enable-cases sram-cones sram-bypass \
  port-table test-windows liberty-figures scan-sim scan-capture scan-capture-cases throughput xcheck equiv
eco-checks: eco-views $(ECO_LOGICAL)
	@$(MAKE) --no-print-directory eco-measure ECO_MEASURE_DEF=$(ECO_FLOW)/5_final.def ECO_MEASURE_OUT=$(ECO_DIR)/reports/sram_reads_after.tsv
	@$(ECO_CHECK_MAKE) $(ECO_CHECKS)
	@$(MAKE) --no-print-directory eco-logical-cases
	@$(MAKE) --no-print-directory sram-bypass-cases sram-cones SRAM_CONES_OUT=$(FROZEN_FLOW)/reports/sram_cones

# BAD LOGICAL ECO NETLISTS
# Each case of tests/cases/logical_eco changes one connection of the logical
# ECO netlist (tests/netlist_edit.py), and the proof against the patched RTL
# must not pass on the copy. A case named in ECO_LOGICAL_DIFFERS must end with
# a difference (exit 1); the others may end with no answer (exit 2) at the
# case budget, which the records state. Each copy is proved in a folder of
# its own.
ECO_LOGICAL_CASES := $(sort $(wildcard tests/cases/logical_eco/*.txt))
ECO_LOGICAL_DIFFERS ?= swapped_legs
ECO_LOGICAL_CASE_WALL_S ?= 300
ECO_LOGICAL_CASES_DIR := $(ECO_DIR)/logical_cases
.PHONY: eco-logical-cases
eco-logical-cases: $(ECO_LOGICAL) $(ECO_RTL)
	@test -n "$(ECO_LOGICAL_CASES)" || { echo "eco-logical-cases: no case in tests/cases/logical_eco"; exit 1; }
	@for case in $(ECO_LOGICAL_CASES); do \
	  name=$$(basename $$case .txt); dir=$(ECO_LOGICAL_CASES_DIR)/$$name; \
	  rm -rf $$dir; mkdir -p $$dir; \
	  python3 tests/netlist_edit.py $(ECO_LOGICAL) $$case $$dir/netlist.v >$$dir/edit.log 2>&1 \
	    || { cat $$dir/edit.log; echo "eco-logical-cases: $$name could not be applied"; exit 1; }; \
	  status=0; $(ECO_CHECK_MAKE) EQUIV_DIR=$$dir EQUIV_SYNTH_NETLIST=$$dir/netlist.v EQUIV_WALL_S=$(ECO_LOGICAL_CASE_WALL_S) \
	    equiv-synth >$$dir/proof.log 2>&1 || status=$$?; \
	  verdict=$$(sed -n 's/^.*\] Verdict: \([A-Z-]*\) (exit \([0-9]\)).*$$/\1 \2/p' $$dir/synth/equiv.log 2>/dev/null | tail -1); \
	  case "$$verdict" in \
	    "NOT-EQUIVALENT 1") ;; \
	    "INCONCLUSIVE 2") if echo " $(ECO_LOGICAL_DIFFERS) " | grep -q " $$name "; then \
	        echo "eco-logical-cases: $$name ended with no answer, where a difference is required"; exit 1; fi ;; \
	    *) cat $$dir/proof.log; echo "eco-logical-cases: $$name ended with status $$status and verdict '$$verdict'"; exit 1 ;; \
	  esac; \
	  if [ $$status -eq 0 ]; then echo "eco-logical-cases: $$name was proved equal, which it must not be"; exit 1; fi; \
	  echo "eco-logical-cases: $$name not proved: $$verdict, $$(grep -h '^netlist_edit: [a-z]* ' $$dir/edit.log | head -1 | cut -d' ' -f2-)"; \
	done

# RELEASE 1.3'S LAYOUT
# The ECO stage reads the same inputs as in release 1.3, so its final DEF
# must come out byte for byte as release 1.3's, and its GDS too but for the
# dates at which the GDS and each of its cells were written.
ECO_DIGESTS := eco/release_1.3_digests.txt
.PHONY: eco-identity eco-identity-cases
eco-identity: eco-layout
	@mkdir -p $(ECO_DIR)/reports
	@python3 scripts/gds_digest.py $(ECO_FLOW)/5_final.def $(ECO_FLOW)/$(TOP).gds --expect $(ECO_DIGESTS) \
	  >$(ECO_DIR)/reports/identity.txt || { cat $(ECO_DIR)/reports/identity.txt; echo "eco-identity: not release 1.3's layout"; exit 1; }
	@grep -v "^gds_digest: [^ ]* [0-9a-f]\{64\}" $(ECO_DIR)/reports/identity.txt

# A small GDS (tests/gds_cases.py) passes as written and written at another
# time, and fails with its box moved by one unit or without its end.
ECO_IDENTITY_CASES := $(ECO_DIR)/tests/identity_cases
eco-identity-cases:
	@rm -rf $(ECO_IDENTITY_CASES)
	@python3 tests/gds_cases.py $(ECO_IDENTITY_CASES)
	@for case in good=identical dated="dates alone differ" moved=FAIL cut=FAIL; do \
	  name=$${case%%=*}; want=$${case#*=}; status=0; \
	  out=$$(python3 scripts/gds_digest.py $(ECO_IDENTITY_CASES)/$$name.gds --expect $(ECO_IDENTITY_CASES)/expect.txt) || status=$$?; \
	  last=$$(echo "$$out" | tail -1); \
	  if [ "$$want" = FAIL ]; then \
	    if [ $$status -ne 1 ] || ! echo "$$last" | grep -q "^gds_digest: FAIL "; then echo "eco-identity-cases: $$name.gds ended $$status: $$last"; exit 1; fi; \
	  elif [ $$status -ne 0 ] || [ "$$last" != "gds_digest: $$name.gds $$want" ]; then echo "eco-identity-cases: $$name.gds ended $$status: $$last"; exit 1; fi; \
	  echo "eco-identity-cases: $$name.gds: $${last#gds_digest: }"; \
	done

# SPEF TOTALS
# The delivered slow SPEF view against sign-off's slow extraction of the same
# layout, from a whole sign-off run's folder: total capacitance and
# resistance over every net and over the nets that both name.
SPEF_TOTALS_VIEW ?= $(ECO_VIEWS)/$(TOP)_slow.spef
SPEF_TOTALS_SIGNOFF ?= $(ECO_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
SPEF_TOTALS_OUT ?= $(ECO_DIR)/reports/spef_totals.txt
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

# SIGN-OFF
# Every result rebuilt from committed files, release 1.2's database and the
# ECO on it, the delivered design's whole sign-off run, and the project's
# own checks of what sign-off does not judge.
ECO_SIGNOFF_OUT ?= build/signoff/$(TOP)_eco
# The project's checks run whatever sign-off's verdict, and the target fails
# if either failed.
.PHONY: signoff
signoff: eco-src eco-logical eco-layout
	@status=0; \
	$(SIGNOFF) run signoff/$(TOP)_eco.toml --out $(ECO_SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) eco-checks eco-route-gate || status=1; \
	$(MAKE) power-area POWER_AREA_SIGNOFF=$(ECO_SIGNOFF_OUT) POWER_AREA_OUT=$(ECO_DIR)/reports/power_area.rst \
	  POWER_AREA_STAGES="release_1.2=$(FROZEN_FLOW)/5_final.def final=$(ECO_FLOW)/5_final.def" || status=1; \
	python3 scripts/worst_paths.py $(ECO_SIGNOFF_OUT)/report.json --rst $(ECO_DIR)/reports/worst_paths.rst \
	  --run "$(ECO_SIGNOFF_OUT)" || status=1; \
	$(MAKE) --no-print-directory spef-totals spef-totals-cases eco-identity eco-identity-cases || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: sign-off or a project check failed"; fi; exit $$status

# One of the checks above on the ECO's layout, as it stands.
eco-check-%:
	@$(ECO_CHECK_MAKE) $*
