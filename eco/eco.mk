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

.PHONY: eco-slews eco-src eco-synth eco-measure eco-layout eco-views eco-checks eco-ci signoff-eco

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
# The frozen synthesis script on the patched RTL, for the equivalence checks
# and as the synthesized netlist of the ECO's sign-off.
eco-synth: $(ECO_RTL)
	@$(MAKE) --no-print-directory DESIGN_JSON=$(ECO_DESIGN) SYNTH_DIR=$(ECO_DIR)/synth $(ECO_NETLIST)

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
# 1.2's, so their lengths come from its placement log. Equivalence leaves
# scan_mode free, since the bypass is live in scan mode.
ECO_CHECK_MAKE = $(ECO_MAKE) TESTS_DIR=$(ECO_DIR)/tests EQUIV_DIR=$(ECO_DIR)/equiv EQUIV_CONSTANTS=scan_en=0 \
  SCAN_CHAIN_LOG=$(FROZEN_FLOW)/logs/2_place.log CHECK_STAGES=final PORT_TABLE_OUT=$(ECO_DIR)/reports/port_table \
  WINDOWS_OUT=$(ECO_DIR)/reports/test_windows
ECO_CHECKS := check-floorplan check-clock-tree check-feed-points scan-enable scan-enable-cases sram-cones sram-bypass \
  port-table test-windows liberty-figures scan-sim scan-capture scan-capture-cases throughput xcheck equiv
eco-checks: eco-views
	@$(MAKE) --no-print-directory eco-measure ECO_MEASURE_DEF=$(ECO_FLOW)/5_final.def ECO_MEASURE_OUT=$(ECO_DIR)/reports/sram_reads_after.tsv
	@$(ECO_CHECK_MAKE) $(ECO_CHECKS)
	@$(MAKE) --no-print-directory sram-bypass-cases sram-cones SRAM_CONES_OUT=$(FROZEN_FLOW)/reports/sram_cones

# SIGN-OFF
# Every result rebuilt from committed files, release 1.2's database and the
# ECO on it, the delivered design's whole sign-off run, and the project's
# own checks of what sign-off does not judge.
ECO_SIGNOFF_OUT ?= build/signoff/$(TOP)_eco
# The project's checks run whatever sign-off's verdict, and the target fails
# if either failed.
.PHONY: signoff
signoff: eco-synth eco-layout
	@status=0; \
	$(SIGNOFF) run signoff/$(TOP)_eco.toml --out $(ECO_SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) eco-checks eco-route-gate || status=1; \
	$(MAKE) power-area POWER_AREA_SIGNOFF=$(ECO_SIGNOFF_OUT) POWER_AREA_OUT=$(ECO_DIR)/reports/power_area.rst \
	  POWER_AREA_STAGES="release_1.2=$(FROZEN_FLOW)/5_final.def final=$(ECO_FLOW)/5_final.def" || status=1; \
	python3 scripts/worst_paths.py $(ECO_SIGNOFF_OUT)/report.json --rst $(ECO_DIR)/reports/worst_paths.rst \
	  --run "$(ECO_SIGNOFF_OUT)" || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: sign-off or a project check failed"; fi; exit $$status

# One of the checks above on the ECO's layout, as it stands.
eco-check-%:
	@$(ECO_CHECK_MAKE) $*
