SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk
.DEFAULT_GOAL := all

# DESIGN
DESIGN_JSON ?= design.json
design_key = $(shell python3 -c 'import json; v = json.load(open("$(DESIGN_JSON)")).get("$(1)") or ""; print(" ".join(v) if isinstance(v, list) else v)')
TOP := $(call design_key,top)
RTL := $(call design_key,files)

# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEFS := $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
MACRO_GDS := $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)
corner_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_$(2).lib)
SLOW_LIBS := $(call corner_libs,slow_1p08V_125C,slow_1p08V_125C)
FAST_LIBS := $(call corner_libs,fast_1p32V_m40C,fast_1p32V_m55C)
TYPICAL_LIBS := $(call corner_libs,typ_1p20V_25C,typ_1p20V_25C)
RC_SCRIPT := $(PLATFORM_DIR)/setRC.tcl
RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
LAYER_MAP := $(PLATFORM_DIR)/sg13g2.map

# Probe, tri-state and spare cells never serve; latches have no scan twin;
# scan twins and delay cells are for the layout steps alone.
COMMON_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* \
  sg13g2_dlh* sg13g2_dll* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
SYNTH_DONT_USE := $(COMMON_DONT_USE) sg13g2_sdf* sg13g2_dlygate*
PNR_DONT_USE := $(COMMON_DONT_USE)

# FOLDERS
SYNTH_DIR := build/synth
FLOW_DIR := build/flow
VIEWS_DIR := build/views
LOGS := $(FLOW_DIR)/logs
REPORTS := $(FLOW_DIR)/reports
NETLIST := $(SYNTH_DIR)/$(TOP).v
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
CAPTURE_SDC := constraints/capture.sdc

.PHONY: all synth floorplan place cts groute route eco recover finish views early check-floorplan check-clock-tree sram-paths fe-paths picture clean FORCE
all: finish views picture

synth: $(NETLIST)
floorplan: $(FLOW_DIR)/1_floorplan.odb
place: $(FLOW_DIR)/2_place.odb
cts: $(FLOW_DIR)/3_cts.odb
groute: $(FLOW_DIR)/4_1_groute.odb
route: $(FLOW_DIR)/4_2_route.odb
eco: $(FLOW_DIR)/4_3_eco.odb
recover: $(FLOW_DIR)/4_4_recover.odb
finish: $(FLOW_DIR)/5_final.odb $(FLOW_DIR)/$(TOP).gds

# CONTENT STAMPS
# A stage's stamp holds the hashes of its inputs and its command line. It is
# rewritten only when these change, so a stage reruns on changed content and
# not on a newer date.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(filter-out FORCE,$^); } >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# SYNTHESIS
$(SYNTH_DIR)/synth.stamp: $(DESIGN_JSON) $(RTL) $(SYNTH_SCRIPT) $(FUNC_SDC) constraints/transitions.sdc $(SLOW_LIBS) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) FORCE
	$(call stamp,$(SYNTH_VERSION) $(call run_synth,synth.log) $(SYNTH_DONT_USE))

$(NETLIST): export SYNTH_TOP := $(TOP)
$(NETLIST): export SYNTH_FILES := $(RTL)
$(NETLIST): export SYNTH_LIBS := $(SLOW_LIBS)
$(NETLIST): export SYNTH_LEFS := $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)
$(NETLIST): export SYNTH_DONT_USE := $(SYNTH_DONT_USE)
$(NETLIST): export SYNTH_SDC := $(FUNC_SDC)
$(NETLIST): export SYNTH_SDC_DIR := /opt/signoff
$(NETLIST): export SYNTH_GATE_MIN_BITS := 4
$(NETLIST): export SYNTH_OUT := $(NETLIST)
$(NETLIST): export SYNTH_REPORTS := $(SYNTH_DIR)/reports
$(NETLIST): export THREADS := $(THREADS)
$(NETLIST): $(SYNTH_DIR)/synth.stamp
	@echo "synthesis of $(TOP)"
	@$(call run_synth,$(SYNTH_DIR)/synth.log) || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "^Cells\|^Area\|slack" $(SYNTH_DIR)/reports/synth_results.txt || true

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own, with a
# DEF beside it for the open tools.
export FLOW_TOP = $(TOP)
export FLOW_TECH_LEF = $(TECH_LEF)
export FLOW_CELL_LEF = $(CELL_LEF)
export FLOW_MACRO_LEFS = $(MACRO_LEFS)
export FLOW_SLOW_LIBS = $(SLOW_LIBS)
export FLOW_FAST_LIBS = $(FAST_LIBS)
export FLOW_RC = $(RC_SCRIPT)
export FLOW_RCX_RULES = $(RCX_RULES)
export FLOW_SDC = $(FUNC_SDC)
# The scan modes are timed and repaired from placement on. The pin placer of
# the floorplan weighs port paths by their timing, and the pins stay where
# the functional mode alone puts them.
export FLOW_TEST_SDCS = shift $(SHIFT_SDC) capture $(CAPTURE_SDC)
export FLOW_DONT_USE = $(PNR_DONT_USE)
export FLOW_REPORTS = $(REPORTS)
export FLOW_HOOKS = $(PNR_HOOKS)
export THREADS

PNR_STAMP = $(PNR_VERSION) $(call run_pnr,STAGE,LOG) $(PNR_DONT_USE)
SETUP := flow/setup.tcl flow/settings/timing.tcl flow/nets.tcl flow/settings/nets.tcl $(PNR_HOOKS) $(FUNC_SDC) $(SHIFT_SDC) $(CAPTURE_SDC) constraints/transitions.sdc $(SLOW_LIBS) $(FAST_LIBS) $(RC_SCRIPT)

# $(call pnr_stage,SCRIPT,INPUT,TREE_BUILT[,MORE_ENVIRONMENT])
define pnr_stage
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "$(basename $(@F)): flow/$(1).tcl"
	@FLOW_INPUT=$(2) FLOW_OUTPUT=$(basename $@) FLOW_TREE_BUILT=$(3) $(4) \
	  $(call run_pnr,flow/$(1).tcl,$(LOGS)/$(basename $(@F)).log) || { tail -30 $(LOGS)/$(basename $(@F)).log; exit 1; }
	@grep -h "^wns\|^tns\|^Design area" $(LOGS)/$(basename $(@F)).log || true
endef

$(FLOW_DIR)/1_floorplan.stamp: $(NETLIST) $(SETUP) flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl flow/settings/floorplan.tcl $(MACRO_LEFS) FORCE
	$(call stamp,$(PNR_STAMP))
$(FLOW_DIR)/1_floorplan.odb $(FLOW_DIR)/1_floorplan.def &: $(FLOW_DIR)/1_floorplan.stamp
	$(call pnr_stage,floorplan,$(NETLIST),0,FLOW_TEST_SDCS=)

$(FLOW_DIR)/2_place.stamp: $(FLOW_DIR)/1_floorplan.odb $(SETUP) flow/place.tcl flow/scan.tcl flow/settings/place.tcl FORCE
	$(call stamp,$(PNR_STAMP))
$(FLOW_DIR)/2_place.odb $(FLOW_DIR)/2_place.def &: $(FLOW_DIR)/2_place.stamp
	$(call pnr_stage,place,$(FLOW_DIR)/1_floorplan.odb,0)

$(FLOW_DIR)/3_cts.stamp: $(FLOW_DIR)/2_place.odb $(SETUP) flow/cts.tcl flow/settings/cts.tcl FORCE
	$(call stamp,$(PNR_STAMP))
$(FLOW_DIR)/3_cts.odb $(FLOW_DIR)/3_cts.def &: $(FLOW_DIR)/3_cts.stamp
	$(call pnr_stage,cts,$(FLOW_DIR)/2_place.odb,0)

$(FLOW_DIR)/4_1_groute.stamp: $(FLOW_DIR)/3_cts.odb $(SETUP) flow/route.tcl flow/settings/route.tcl FORCE
	$(call stamp,$(PNR_STAMP) global)
$(FLOW_DIR)/4_1_groute.odb $(FLOW_DIR)/4_1_groute.def &: $(FLOW_DIR)/4_1_groute.stamp
	$(call pnr_stage,route,$(FLOW_DIR)/3_cts.odb,1,FLOW_ROUTE_STEP=global)
$(FLOW_DIR)/4_2_route.stamp: $(FLOW_DIR)/4_1_groute.odb $(SETUP) flow/route.tcl flow/settings/route.tcl FORCE
	$(call stamp,$(PNR_STAMP) detail)
$(FLOW_DIR)/4_2_route.odb $(FLOW_DIR)/4_2_route.def &: $(FLOW_DIR)/4_2_route.stamp
	$(call pnr_stage,route,$(FLOW_DIR)/4_1_groute.odb,1,FLOW_ROUTE_STEP=detail)

# A repair round on the routed database with sign-off's parasitics, then a
# round that gives spare slack for power and area.
$(FLOW_DIR)/4_3_eco.stamp: $(FLOW_DIR)/4_2_route.odb $(SETUP) flow/eco.tcl flow/reading.tcl flow/settings/route.tcl flow/settings/eco.tcl FORCE
	$(call stamp,$(PNR_STAMP))
$(FLOW_DIR)/4_3_eco.odb $(FLOW_DIR)/4_3_eco.def &: $(FLOW_DIR)/4_3_eco.stamp
	$(call pnr_stage,eco,$(FLOW_DIR)/4_2_route.odb,1)
$(FLOW_DIR)/4_4_recover.stamp: $(FLOW_DIR)/4_3_eco.odb $(SETUP) flow/recover.tcl flow/reading.tcl flow/settings/route.tcl flow/settings/eco.tcl FORCE
	$(call stamp,$(PNR_STAMP))
$(FLOW_DIR)/4_4_recover.odb $(FLOW_DIR)/4_4_recover.def &: $(FLOW_DIR)/4_4_recover.stamp
	$(call pnr_stage,recover,$(FLOW_DIR)/4_3_eco.odb,1)

ROUTED ?= 4_4_recover
$(FLOW_DIR)/5_final.stamp: $(FLOW_DIR)/$(ROUTED).odb $(SETUP) flow/finish.tcl flow/reading.tcl flow/settings/route.tcl FORCE
	$(call stamp,$(PNR_STAMP))
$(FLOW_DIR)/5_final.odb $(FLOW_DIR)/5_final.def $(FLOW_DIR)/5_final.v &: $(FLOW_DIR)/5_final.stamp
	$(call pnr_stage,finish,$(FLOW_DIR)/$(ROUTED).odb,1)

# GDS
# The routed DEF is streamed with the cells' and macros' own layouts.
$(FLOW_DIR)/$(TOP).gds: $(FLOW_DIR)/5_final.def flow/merge_gds.py $(CELL_GDS) $(MACRO_GDS)
	@echo "$(@F): merging"
	@rm -f $@
	@$(KLAYOUT) -zz -rd def_file=$< -rd out=$@ -rd layer_map=$(LAYER_MAP) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" -rd gds="$(CELL_GDS) $(MACRO_GDS)" \
	  -r flow/merge_gds.py >$(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }
	@# KLayout ends with status 0 when the script stops, so the GDS and the
	@# script's closing line are looked for too.
	@test -s $@ && grep -q "^wrote $@ " $(LOGS)/gds.log || { echo "$(@F): not written"; tail -5 $(LOGS)/gds.log; rm -f $@; exit 1; }

# HAND-OFF VIEWS
# Each view is written from the final database in a session of its own, a
# timing view with one corner alone, and is checked before it counts as
# written: a failed check removes it.
VIEWS_WORK := $(FLOW_DIR)/views
VIEW_INPUTS := $(FLOW_DIR)/5_final.odb flow/views.tcl $(PNR_HOOKS) $(VIEW_HOOKS)
PHYSICAL_ONLY_CELLS := sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp
CORNER_LIBS_slow := $(SLOW_LIBS)
CORNER_LIBS_fast := $(FAST_LIBS)
# Sign-off's extraction corners keep the resistance of one extraction and
# scale its capacitance: maximum RC at the slow corner, minimum at the fast.
RC_SCALE_slow := 1.12
RC_SCALE_fast := 0.88
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef .v _logic.v _slow.spef _fast.spef _slow.lib _fast.lib \
  _func.sdc _shift.sdc _capture.sdc _scan_chains.txt)
views: $(VIEW_FILES)

# $(call view_session,VIEW,LOG,ENVIRONMENT)
define view_session
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK) $(LOGS)
	@echo "views: $(2)"
	@FLOW_INPUT=$(FLOW_DIR)/5_final.odb FLOW_OUTPUT=$(VIEWS_DIR)/$(TOP) FLOW_WORK=$(VIEWS_WORK) FLOW_VIEW=$(1) FLOW_VIEW_HOOKS=$(VIEW_HOOKS) $(3) \
	  $(call run_pnr,flow/views.tcl,$(LOGS)/views_$(2).log) || { tail -30 $(LOGS)/views_$(2).log; exit 1; }
endef

# $(call view_check,LOG,COMMAND,VIEWS)
define view_check
	@{ $(2); } >$(LOGS)/check_views_$(1).log 2>&1 || { { grep -h "^FAIL" $(LOGS)/check_views_$(1).log || true; } | head -20; \
	  tail -3 $(LOGS)/check_views_$(1).log; rm -f $(3); echo "views: $(1) failed its check"; exit 1; }
	@tail -2 $(LOGS)/check_views_$(1).log
endef

# The view is the file that sign-off reads.
$(VIEWS_DIR)/$(TOP).gds: $(FLOW_DIR)/$(TOP).gds
	@mkdir -p $(@D) $(LOGS)
	cp $< $@
	$(call view_check,gds,cmp $< $@ && echo "views: $@ is the GDS that sign-off reads",$@)

$(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_logic.v &: $(VIEW_INPUTS) scripts/check_views_netlist.py
	$(call view_session,netlist,netlist,FLOW_PHYSICAL_CELLS="$(PHYSICAL_ONLY_CELLS)")
	$(call view_check,netlist,python3 scripts/check_views_netlist.py $(TOP) $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_logic.v \
	  $(foreach cell,$(PHYSICAL_ONLY_CELLS),'$(cell)'),$(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_logic.v)

$(VIEWS_DIR)/$(TOP).lef: $(VIEW_INPUTS) flow/lef_obstructions.py scripts/check_views_abstract.py $(VIEWS_DIR)/$(TOP).gds \
  $(VIEWS_DIR)/$(TOP)_logic.v $(TECH_LEF) $(LAYER_MAP)
	$(call view_session,abstract,abstract)
	@python3 flow/lef_obstructions.py $(VIEWS_WORK)/abstract.lef $(TECH_LEF) $@
	$(call view_check,abstract,$(KLAYOUT_PYTHON) scripts/check_views_abstract.py $@ $(VIEWS_DIR)/$(TOP).gds \
	  $(VIEWS_DIR)/$(TOP)_logic.v $(TECH_LEF) $(LAYER_MAP),$@)

# The timing views are compared with flat timing at each input slew (ns, on
# every input) and output load (pF, on every output), from an ideal edge and
# sign-off's port load of 10 fF to what a chip would put on these ports.
VIEW_CHECK_SLEWS := 0.0 0.3 1.0
VIEW_CHECK_LOADS := 0.010 0.060 0.200

# $(call timing_check,SIDE,CORNER[,LOAD])
timing_check = CHECK_SIDE=$(1) CHECK_CORNER=$(2) CHECK_WORK=$(VIEWS_WORK)/check_$(2) CHECK_TOP=$(TOP) \
  CHECK_LIBERTY="$(CORNER_LIBS_$(2))" CHECK_NETLIST=$(VIEWS_DIR)/$(TOP).v CHECK_SPEF=$(VIEWS_DIR)/$(TOP)_$(2).spef \
  CHECK_RC_SCALE=$(RC_SCALE_$(2)) CHECK_MODEL=$(VIEWS_DIR)/$(TOP)_$(2).lib \
  CHECK_SLEWS="$(VIEW_CHECK_SLEWS)" CHECK_LOADS="$(VIEW_CHECK_LOADS)" CHECK_LOAD=$(3) \
  $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/check_views_timing.tcl
# Flat timing takes a session for each load.
flat_timing_check = for load in $(VIEW_CHECK_LOADS); do $(call timing_check,flat,$(1),$$load) || exit 1; done

$(VIEWS_DIR)/$(TOP)_%.spef: $(VIEW_INPUTS) $(TECH_LEF) $(RCX_RULES) $(VIEWS_DIR)/$(TOP).v scripts/check_views_timing.tcl
	$(call view_session,parasitics,parasitics_$*,FLOW_CORNER=$* FLOW_RC_SCALE=$(RC_SCALE_$*))
	@mkdir -p $(VIEWS_WORK)/check_$*
	$(call view_check,parasitics_$*,$(call timing_check,parasitics,$*),$@)

$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEW_INPUTS) $(FUNC_SDC) $(VIEWS_DIR)/$(TOP)_%.spef $(VIEWS_DIR)/$(TOP).v scripts/check_views_timing.tcl
	$(call view_session,timing,timing_$*,FLOW_CORNER=$* FLOW_SDC=$(FUNC_SDC))
	@mkdir -p $(VIEWS_WORK)/check_$*
	$(call view_check,flat_$*,$(call flat_timing_check,$*),$@)
	$(call view_check,timing_$*,$(call timing_check,model,$*),$@)

# $(call sdc_check,SIDE,MODE)
sdc_check = CHECK_SIDE=$(1) CHECK_MODE=$(2) CHECK_WORK=$(VIEWS_WORK) CHECK_TOP=$(TOP) CHECK_LIBERTY="$(SLOW_LIBS)" \
  CHECK_NETLIST=$(VIEWS_DIR)/$(TOP)_logic.v CHECK_SOURCE_SDC=constraints/$(2).sdc CHECK_VIEW_SDC=$(VIEWS_DIR)/$(TOP)_$(2).sdc \
  $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/check_views_sdc.tcl

$(VIEWS_DIR)/$(TOP)_%.sdc: constraints/%.sdc $(VIEW_INPUTS) $(VIEWS_DIR)/$(TOP)_slow.spef $(VIEWS_DIR)/$(TOP)_logic.v \
  scripts/check_views_sdc.tcl
	$(call view_session,$*,sdc_$*,FLOW_SDC=$<)
	$(call view_check,sdc_source_$*,$(call sdc_check,source,$*),$@)
	$(call view_check,sdc_$*,$(call sdc_check,view,$*),$@)

# Each chain's ports, clock, length and register order, read from the final DEF.
# $(call write_scan_chains,DEF,TABLE,LOG)
define write_scan_chains
	@mkdir -p $(dir $(2)) $(dir $(3))
	@SCAN_CHAINS_DEF=$(1) SCAN_CHAINS_OUT=$(2) $(OPENROAD) -no_init -no_splash -exit scripts/scan_chains.tcl \
	  >$(3) 2>&1 || { grep -v '^\[INFO' $(3) | tail -30; exit 1; }
	@sed -n '/^chain  scan_in/,/^[0-9]* chains/p' $(3)
endef

SCAN_CHAINS := $(VIEWS_DIR)/$(TOP)_scan_chains.txt
.PHONY: scan-chains
scan-chains: $(SCAN_CHAINS)
$(SCAN_CHAINS): $(FLOW_DIR)/5_final.def scripts/scan_chains.tcl flow/settings/place.tcl
	$(call write_scan_chains,$<,$@,$(LOGS)/scan_chains.log)

# Cell area and clock tree arcs of the timing views, as the chip reads them.
.PHONY: liberty-figures
liberty-figures:
	$(call need_file,$(VIEWS_DIR)/$(TOP)_slow.lib,liberty-figures)
	$(call need_file,$(VIEWS_DIR)/$(TOP)_fast.lib,liberty-figures)
	@python3 scripts/liberty_figures.py $(VIEWS_DIR)/$(TOP)_slow.lib $(VIEWS_DIR)/$(TOP)_fast.lib

# CHECKS
EARLY_DEF ?= $(FLOW_DIR)/2_place.def
EARLY_OUT ?= build/signoff/$(TOP).early
early: $(EARLY_DEF)
	$(SIGNOFF) run signoff/$(TOP).toml --early $(EARLY_DEF) --out $(EARLY_OUT)

CHECK_STAGES ?= floorplan place final
check_def = $(FLOW_DIR)/$(if $(filter floorplan,$(1)),1_floorplan,$(if $(filter place,$(1)),2_place,5_final)).def
# The layouts are read as they stand and never made here, so that a missing
# one fails the check and a run at another thread count does not rebuild them.
check-floorplan:
	@for def in $(foreach stage,$(CHECK_STAGES),$(call check_def,$(stage))); do \
	  test -s $$def || { echo "check-floorplan: $$def is missing"; exit 1; }; done
	@status=0; \
	for stage in $(CHECK_STAGES); do \
	  CHECK_STAGE=$$stage CHECK_DEF=$(FLOW_DIR)/$$(case $$stage in floorplan) echo 1_floorplan;; place) echo 2_place;; *) echo 5_final;; esac).def \
	    $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | grep -v "^\[INFO\|^read " || status=1; \
	done; exit $$status

# LAYOUT FIGURES
# Two layout folders side by side at placement and global route: channel
# mouths, SRAM nets, setup, repair buffers and overflow.
COMPARE_BASE ?= $(FLOW_DIR)
COMPARE_TRIAL ?=
COMPARE_OUT ?= build/compare
.PHONY: compare-layouts
compare-layouts:
	@test -n "$(COMPARE_TRIAL)" || { echo "compare-layouts: COMPARE_TRIAL names no layout folder"; exit 1; }
	@mkdir -p $(COMPARE_OUT)
	@for side in base trial; do \
	  flow=$$(if [ $$side = base ]; then echo $(COMPARE_BASE); else echo $(COMPARE_TRIAL); fi); \
	  for stage in floorplan place groute; do \
	    LAYOUT_FLOW=$$flow LAYOUT_STAGE=$$stage LAYOUT_FIGURES=$(COMPARE_OUT)/$$side \
	      $(call run_pnr,scripts/layout_figures.tcl,$(COMPARE_OUT)/$${side}_$$stage.log) \
	      || { tail -3 $(COMPARE_OUT)/$${side}_$$stage.log; exit 1; }; \
	  done; \
	  cat $(COMPARE_OUT)/$$side.place $(COMPARE_OUT)/$$side.groute >$(COMPARE_OUT)/$$side.tsv; \
	done
	@echo "base $(COMPARE_BASE), trial $(COMPARE_TRIAL)"
	@awk -F'\t' 'NR == FNR {base[$$1 FS $$2] = $$3; order[++count] = $$1 FS $$2; next} \
	  {trial[$$1 FS $$2] = $$3} \
	  END {status = 0; \
	    for (i = 1; i <= count; i++) {key = order[i]; split(key, part, FS); \
	      if (!(key in trial)) {print "compare-layouts: no trial figure for " key; status = 1; continue} \
	      printf "%-7s %-50s %12s %12s\n", part[1], part[2], base[key], trial[key]} \
	    for (key in trial) if (!(key in base)) {print "compare-layouts: no base figure for " key; status = 1} \
	    exit status}' $(COMPARE_OUT)/base.tsv $(COMPARE_OUT)/trial.tsv | tee $(COMPARE_OUT)/table.txt

# Clock arrivals and the SRAMs' paths on the routed wires, one session for
# each corner.
CLOCK_DEF ?= $(FLOW_DIR)/5_final.def
CLOCK_CORNERS ?= slow fast
# The DEF is read as it stands, so that a missing layout fails the check.
# $(call corner_sessions,SCRIPT,NAME,PATTERN)
define corner_sessions
	@test -s $(CLOCK_DEF) || { echo "$(2): $(CLOCK_DEF) is missing"; exit 1; }
	@mkdir -p $(LOGS) $(REPORTS)
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  CHECK_DEF=$(CLOCK_DEF) CHECK_CORNER=$$corner $(call run_pnr,$(1),$(LOGS)/$(2)_$$corner.log) || status=1; \
	  grep -h "$(3)\|^FAIL\|^Error" $(LOGS)/$(2)_$$corner.log || status=1; \
	done; exit $$status
endef
check-clock-tree:
	$(call corner_sessions,scripts/check_clock_tree.tcl,clock_tree,^clock tree\|^check_clock_tree)
sram-paths:
	$(call corner_sessions,scripts/report_sram_paths.tcl,sram_paths,^sram paths)

# Layouts spoiled on purpose from CLOCK_DEF, on which the two must fail.
build/cases/%.def: tests/cases/%.tcl
	@mkdir -p $(@D)
	@CASE_DEF=$(CLOCK_DEF) CASE_OUT=$@ $(call run_pnr,$<,$(@D)/$*.log) || { tail -5 $(@D)/$*.log; exit 1; }

# The fe_ port paths of the final layout at both corners, timed on wires
# extracted from its routed DEF.
FE_PATHS_DEF ?= $(FLOW_DIR)/5_final.def
FE_PATHS_SDC ?= $(FUNC_SDC)
FE_PATHS_OUT ?= $(REPORTS)/fe_paths
fe-paths: $(FE_PATHS_DEF)
	@mkdir -p $(FE_PATHS_OUT)
	@status=0; PATHS_DEF=$< PATHS_SDC=$(FE_PATHS_SDC) PATHS_OUT=$(FE_PATHS_OUT) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/fe_paths.tcl >$(FE_PATHS_OUT)/fe_paths.log 2>&1 || status=$$?; \
	  grep "^FAIL\|^Error\|^fe_paths" $(FE_PATHS_OUT)/fe_paths.log || true; exit $$status

# SCAN ENABLE
# The scan_en network of the final layout in scan capture, one session for
# each corner. The layout is read as it stands, so that a missing one fails
# the check and nothing is rebuilt.
SCAN_ENABLE_DEF ?= $(FLOW_DIR)/5_final.def
SCAN_ENABLE_SDC ?= constraints/capture.sdc
SCAN_ENABLE_OUT ?= $(REPORTS)/scan_enable
SCAN_ENABLE_CORNERS ?= slow fast
SCAN_ENABLE_TIMEOUT ?= 900
.PHONY: scan-enable
scan-enable:
	$(call need_file,$(SCAN_ENABLE_DEF),scan-enable)
	$(call need_file,$(SCAN_ENABLE_SDC),scan-enable)
	@mkdir -p $(SCAN_ENABLE_OUT)
	@status=0; \
	for corner in $(SCAN_ENABLE_CORNERS); do \
	  case $$corner in slow) scale=$(RC_SCALE_slow);; fast) scale=$(RC_SCALE_fast);; *) scale=;; esac; \
	  session=0; SCAN_ENABLE_CORNER=$$corner SCAN_ENABLE_RC_SCALE=$$scale SCAN_ENABLE_DEF=$(SCAN_ENABLE_DEF) \
	  SCAN_ENABLE_SDC=$(SCAN_ENABLE_SDC) SCAN_ENABLE_OUT=$(SCAN_ENABLE_OUT) timeout $(SCAN_ENABLE_TIMEOUT) \
	    $(call run_pnr,scripts/scan_enable.tcl,$(SCAN_ENABLE_OUT)/$$corner.log) || session=$$?; \
	  grep -h "^scan_enable\|^FAIL\|^Error" $(SCAN_ENABLE_OUT)/$$corner.log || status=1; \
	  if [ $$session -eq 124 ]; then echo "scan-enable: the $$corner session stopped after $(SCAN_ENABLE_TIMEOUT) s"; fi; \
	  if [ $$session -ne 0 ]; then echo "scan-enable: the $$corner session ended with status $$session"; status=1; fi; \
	done; exit $$status

# The capture constraints with scan_en's delays at the clock pins' edges,
# with no reference register: a change right at the clk pin's edge misses
# hold at the fast corner, and the check must say so.
SCAN_ENABLE_CASE_SDC := tests/cases/scan_enable/hold_from_pin_edge.sdc
.PHONY: scan-enable-cases
scan-enable-cases:
	@mkdir -p $(TESTS_DIR)
	@if $(MAKE) --no-print-directory scan-enable SCAN_ENABLE_SDC=$(SCAN_ENABLE_CASE_SDC) SCAN_ENABLE_CORNERS=fast \
	  SCAN_ENABLE_OUT=$(REPORTS)/scan_enable_cases >$(TESTS_DIR)/scan_enable_cases.log 2>&1; then \
	  echo "scan-enable-cases: $(SCAN_ENABLE_CASE_SDC) passed, which it must fail"; exit 1; fi
	@grep -m1 "^FAIL .*miss hold" $(TESTS_DIR)/scan_enable_cases.log \
	  || { tail -5 $(TESTS_DIR)/scan_enable_cases.log; echo "scan-enable-cases: failed without a hold miss"; exit 1; }
	@echo "scan-enable-cases: scan_en from the clock pins' edges misses hold, as it must"

# PORT TABLE
# Every port of the hand-off views timed against the mission constraints, one
# session for each corner. The views are read as they stand and never made
# here, so that a missing view fails the table instead of starting the flow.
PORT_TABLE_VIEWS ?= $(VIEWS_DIR)
PORT_TABLE_SDC ?= $(FUNC_SDC)
PORT_TABLE_OUT ?= build/reports/port_table
# $(call port_session,CORNER)
port_session = PORT_CORNER=$(1) PORT_TOP=$(TOP) PORT_OUT=$(PORT_TABLE_OUT) PORT_LIBERTY="$(CORNER_LIBS_$(1))" \
  PORT_NETLIST=$(PORT_TABLE_VIEWS)/$(TOP).v PORT_SPEF=$(PORT_TABLE_VIEWS)/$(TOP)_$(1).spef PORT_RC_SCALE=$(RC_SCALE_$(1)) \
  PORT_SDC=$(PORT_TABLE_SDC) $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/port_table.tcl
.PHONY: port-table
port-table:
	@rm -rf $(PORT_TABLE_OUT)
	@mkdir -p $(PORT_TABLE_OUT)
	@status=0; \
	$(foreach corner,slow fast,$(call port_session,$(corner)) >$(PORT_TABLE_OUT)/$(corner).log 2>&1 || status=1; \
	  grep -h "^port table\|^FAIL\|^Error" $(PORT_TABLE_OUT)/$(corner).log \
	    || { echo "FAIL port table: the $(corner) session printed nothing"; status=1; };) \
	python3 scripts/port_table.py $(PORT_TABLE_OUT) $(PORT_TABLE_VIEWS) $(PORT_TABLE_SDC) slow fast || status=1; \
	exit $$status

# TEST-PIN WINDOWS
# When each test-mode input may change and each output changes, counted from
# the clock pins' own edges, on the hand-off views, one session for each mode
# and corner; then the table, checked against the tester's procedure of the
# integration notes (inputs change 2.5 to 10 ns after the edge, outputs
# settle 10 ns before the next one).
WINDOWS_VIEWS ?= $(VIEWS_DIR)
WINDOWS_OUT ?= build/reports/test_windows
WINDOWS_MODES := shift capture
WINDOWS_INPUT_EARLIEST ?= 2.5
WINDOWS_INPUT_LATEST ?= 10.0
WINDOWS_OUTPUT_SETTLED ?= 30.0
# $(call windows_session,MODE,CORNER)
windows_session = WIN_MODE=$(1) WIN_CORNER=$(2) WIN_TOP=$(TOP) WIN_OUT=$(WINDOWS_OUT) WIN_LIBERTY="$(CORNER_LIBS_$(2))" \
  WIN_NETLIST=$(WINDOWS_VIEWS)/$(TOP).v WIN_SPEF=$(WINDOWS_VIEWS)/$(TOP)_$(2).spef WIN_RC_SCALE=$(RC_SCALE_$(2)) \
  WIN_SDC=constraints/$(1).sdc $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/test_windows.tcl
test_windows_table = python3 scripts/test_windows.py --input-earliest $(WINDOWS_INPUT_EARLIEST) \
  --input-latest $(WINDOWS_INPUT_LATEST) --output-settled $(WINDOWS_OUTPUT_SETTLED)
.PHONY: test-windows test-windows-cases
test-windows:
	@rm -rf $(WINDOWS_OUT)
	@mkdir -p $(WINDOWS_OUT)
	@status=0; \
	$(foreach mode,$(WINDOWS_MODES),$(foreach corner,slow fast,$(call windows_session,$(mode),$(corner)) \
	  >$(WINDOWS_OUT)/$(mode)_$(corner).log 2>&1 || status=1; \
	  grep -h "^test windows\|^FAIL\|^Error" $(WINDOWS_OUT)/$(mode)_$(corner).log \
	    || { echo "FAIL test windows: the $(mode) $(corner) session printed nothing"; status=1; };)) \
	$(test_windows_table) --rst $(WINDOWS_OUT)/test_windows.rst $(foreach mode,$(WINDOWS_MODES),$(foreach corner,slow fast,$(WINDOWS_OUT)/$(mode)_$(corner).tsv)) \
	  || status=1; \
	exit $$status

# A window table cut from a layout must pass, and the same table read
# against the procedure of release 1.1 (inputs from the pin's edge on), with
# a scan_en hold row 0.15 ns after the edge, and cut short, must fail.
WINDOWS_CASES := tests/cases/test_windows
test-windows-cases:
	@mkdir -p $(TESTS_DIR)/test_windows
	@$(test_windows_table) $(WINDOWS_CASES)/capture_fast.tsv >$(TESTS_DIR)/test_windows/good.log \
	  || { cat $(TESTS_DIR)/test_windows/good.log; echo "test-windows: the good case failed"; exit 1; }
	@head -n 6 $(WINDOWS_CASES)/capture_fast.tsv >$(TESTS_DIR)/test_windows/truncated.tsv
	@for case in "--input-earliest 0.0 $(WINDOWS_CASES)/capture_fast.tsv" "$(TESTS_DIR)/test_windows/truncated.tsv" \
	  "$(WINDOWS_CASES)/late_output.tsv"; do \
	  if python3 scripts/test_windows.py --input-latest $(WINDOWS_INPUT_LATEST) --output-settled $(WINDOWS_OUTPUT_SETTLED) \
	    --input-earliest $(WINDOWS_INPUT_EARLIEST) $$case >$(TESTS_DIR)/test_windows/bad.log 2>&1; then \
	    echo "test-windows: passed $$case, which it must fail"; exit 1; fi; \
	  grep -m1 '^FAIL' $(TESTS_DIR)/test_windows/bad.log || { echo "test-windows: $$case ended without a FAIL line"; exit 1; }; \
	done
	@echo "test-windows: passes the layout's table and fails the three bad cases"

# SRAM CONES
# Logic that scan can't observe or set because the SRAMs are outside the
# chains, counted on the final netlist as it stands. scan_mode is held at 1,
# as in every scan pattern, so the paths it blocks count as untested.
SRAM_CONES_NETLIST ?= $(FINAL_NETLIST)
SRAM_CONES_OUT ?= $(REPORTS)/sram_cones
SRAM_CONES_CONSTANTS ?= scan_mode=1
SRAM_CONES_CASES := tests/cases/sram_cones
SRAM_CONES_SMALL := sram_cones: 1 SRAMs, input cones 2 gates and buffers with 2 tie cells, X cones 1 scan registers with 1 gates and buffers
SRAM_CONES_BYPASS_CONES := sram_cones: 1 SRAMs, input cones 1 gates and buffers with 2 tie cells, X cones 1 scan registers with 1 gates and buffers
SRAM_CONES_BYPASS := sram_cones: constants fix 3 pins and block 1, untested stuck-at sites 11 of 43 (25.58%)
sram_cones = python3 scripts/sram_cones.py $(addprefix --liberty ,$(SLOW_LIBS))
.PHONY: sram-cones sram-cones-cases
sram-cones:
	$(call need_file,$(SRAM_CONES_NETLIST),sram-cones)
	@mkdir -p $(SRAM_CONES_OUT)
	@$(sram_cones) --top $(TOP) $(addprefix --constant ,$(SRAM_CONES_CONSTANTS)) --list $(SRAM_CONES_OUT)/cells.tsv \
	  $(SRAM_CONES_NETLIST) | tee $(SRAM_CONES_OUT)/report.txt

# The small case and the bypass case with scan_mode held must give their
# known counts, and the truncated netlist, the unknown cell, the netlist
# without SRAMs and a constant on no input port must each fail. Read without
# the constant, the bypass case must miss its known counts.
sram-cones-cases:
	@mkdir -p $(TESTS_DIR)/sram_cones
	@$(sram_cones) $(SRAM_CONES_CASES)/small.v >$(TESTS_DIR)/sram_cones/small.log
	@grep -qx '$(SRAM_CONES_SMALL)' $(TESTS_DIR)/sram_cones/small.log || { echo "sram-cones: small case miscounted"; exit 1; }
	@$(sram_cones) --constant scan_mode=1 $(SRAM_CONES_CASES)/bypass.v >$(TESTS_DIR)/sram_cones/bypass.log
	@grep -qx '$(SRAM_CONES_BYPASS_CONES)' $(TESTS_DIR)/sram_cones/bypass.log && grep -qx '$(SRAM_CONES_BYPASS)' $(TESTS_DIR)/sram_cones/bypass.log \
	  || { echo "sram-cones: bypass case miscounted"; exit 1; }
	@$(sram_cones) $(SRAM_CONES_CASES)/bypass.v >$(TESTS_DIR)/sram_cones/bypass_unheld.log
	@if grep -qx '$(SRAM_CONES_BYPASS)' $(TESTS_DIR)/sram_cones/bypass_unheld.log; then \
	  echo "sram-cones: bypass case without scan_mode held gave the held counts"; exit 1; fi
	@grep -h '^sram_cones: constants' $(TESTS_DIR)/sram_cones/bypass_unheld.log
	@if $(sram_cones) --constant scan_hold=1 $(SRAM_CONES_CASES)/bypass.v >$(TESTS_DIR)/sram_cones/no_port.log; then \
	  echo "sram-cones: passed scan_hold=1 on the bypass case, which it must fail"; exit 1; fi
	@grep '^FAIL' $(TESTS_DIR)/sram_cones/no_port.log || { echo "sram-cones: scan_hold=1 ended without a FAIL line"; exit 1; }
	@head -n 41 $(SRAM_CONES_CASES)/small.v >$(TESTS_DIR)/sram_cones/truncated.v
	@for case in $(TESTS_DIR)/sram_cones/truncated.v $(SRAM_CONES_CASES)/unknown_cell.v $(SRAM_CONES_CASES)/no_sram.v; do \
	  log=$(TESTS_DIR)/sram_cones/$$(basename $$case .v).log; \
	  if $(sram_cones) $$case >$$log; then echo "sram-cones: passed $$case, which it must fail"; exit 1; fi; \
	  grep '^FAIL' $$log || { echo "sram-cones: $$case ended without a FAIL line"; exit 1; }; \
	done
	@echo "sram-cones: counts the small and bypass cases and fails the four bad ones"

# PICTURE
PICTURE_DEF ?= $(FLOW_DIR)/5_final.def
picture: doc/layout.png
doc/layout.png: $(PICTURE_DEF) scripts/layout_image.tcl
	@QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_OUT=$@ $(OPENROAD) -no_init -no_splash -exit scripts/layout_image.tcl >$(LOGS)/picture.log 2>&1 \
	  || { tail -20 $(LOGS)/picture.log; exit 1; }

# IR FEED POINTS
# Where the chip's TopMetal2 straps cross the block's TopMetal1 pins; the
# generated file is committed and read by the sign-off configuration.
# check-feed-points fails when the committed file is not the one that the
# final layout gives.
.PHONY: feed-points check-feed-points
feed-points: $(FLOW_DIR)/5_final.def scripts/feed_points.py
	python3 scripts/feed_points.py $< signoff/feed_points.toml

FEED_POINTS_DEF ?= $(FLOW_DIR)/5_final.def
check-feed-points: scripts/feed_points.py
	$(call need_file,$(FEED_POINTS_DEF),check-feed-points)
	@mkdir -p $(TESTS_DIR)
	@python3 scripts/feed_points.py $(FEED_POINTS_DEF) $(TESTS_DIR)/feed_points.toml
	@cmp -s $(TESTS_DIR)/feed_points.toml signoff/feed_points.toml \
	  || { echo "check-feed-points: signoff/feed_points.toml differs from what $(FEED_POINTS_DEF) gives"; exit 1; }
	@echo "check-feed-points: $$(grep -c TopMetal1 signoff/feed_points.toml) feed points match $(FEED_POINTS_DEF)"

# SIGN-OFF
# Every result rebuilt from committed files, the whole sign-off run, and the
# project's own checks of what sign-off does not judge. The project's checks
# run whatever sign-off's verdict, and the target fails if either failed.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_OUT ?= build/signoff/$(TOP)
SIGNOFF_FLAGS ?=
SIGNOFF_CHECKS := views picture check-floorplan check-clock-tree check-feed-points scan-enable scan-enable-cases sram-cones \
  sram-bypass sram-bypass-cases port-table test-windows liberty-figures scan-sim scan-capture scan-capture-cases throughput \
  xcheck equiv route-gate release-figures
.PHONY: signoff
signoff: finish
	@status=0; \
	$(SIGNOFF) run signoff/$(TOP).toml --out $(SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k --no-print-directory $(SIGNOFF_CHECKS) || status=1; \
	$(MAKE) --no-print-directory power-area POWER_AREA_SIGNOFF=$(SIGNOFF_OUT) || status=1; \
	python3 scripts/worst_paths.py $(SIGNOFF_OUT)/report.json --rst $(REPORTS)/worst_paths.rst --run "$(SIGNOFF_OUT)" || status=1; \
	$(MAKE) --no-print-directory spef-totals spef-totals-cases || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: sign-off or a project check failed"; fi; exit $$status

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(VIEWS_DIR)
include tests/tests.mk
include tests/ci.mk
include tests/equiv.mk
include tests/power_area.mk
include tests/sram_bypass.mk
include tests/corr_lane.mk
include tests/reports.mk

# TIMING READING
# The worst setup and hold of a stage's database under the flow's aim and
# under sign-off's reading, each given as SHARE:COUPLING, on the flow's own
# parasitics or on sign-off's (READING_PARASITICS = flow or signoff).
READING_STAGE ?= final
READING_AIMS ?= 1.15:2 1.01:1
READING_PARASITICS ?= signoff
reading_db = $(FLOW_DIR)/$(if $(filter place,$(1)),2_place,$(if $(filter cts,$(1)),3_cts,$(if $(filter groute,$(1)),4_1_groute,5_final))).odb
.PHONY: timing-reading
timing-reading:
	@FLOW_INPUT=$(call reading_db,$(READING_STAGE)) FLOW_TREE_BUILT=$(if $(filter place,$(READING_STAGE)),0,1) \
	  READING_STAGE=$(READING_STAGE) READING_AIMS="$(READING_AIMS)" READING_PARASITICS=$(READING_PARASITICS) \
	  $(call run_pnr,scripts/timing_reading.tcl,$(LOGS)/timing_reading_$(READING_STAGE)_$(READING_PARASITICS).log) \
	  || { tail -20 $(LOGS)/timing_reading_$(READING_STAGE)_$(READING_PARASITICS).log; exit 1; }
	@grep "^Timing reading:" $(LOGS)/timing_reading_$(READING_STAGE)_$(READING_PARASITICS).log

# PORT PATHS OF TWO LAYOUTS
# The worst setup paths of meas_ready and of the front-end inputs at the slow
# corner, timed on each layout's hand-off views and compared part by part and
# cell by cell. The views are read as they stand and never made here.
PATHS_BASE ?=
PATHS_TRIAL ?= $(VIEWS_DIR)
PATHS_LABELS ?= base trial
PATHS_MARK ?= hold*
PATHS_OUT ?= $(REPORTS)/paths
# $(call path_trace,VIEWS,OUT)
path_trace = TRACE_CORNER=slow TRACE_TOP=$(TOP) TRACE_OUT=$(2) TRACE_LIBERTY="$(SLOW_LIBS)" TRACE_NETLIST=$(1)/$(TOP).v \
  TRACE_SPEF=$(1)/$(TOP)_slow.spef TRACE_RC_SCALE=$(RC_SCALE_slow) TRACE_SDC=$(FUNC_SDC) TRACE_MARK='$(PATHS_MARK)' \
  $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/path_trace.tcl
# $(call path_compare,REPORT,START)
path_compare = python3 scripts/path_compare.py $(PATHS_OUT)/base/$(1) $(PATHS_OUT)/trial/$(1) --start '$(2)' \
  --labels $(PATHS_LABELS) --mark '$(PATHS_MARK)'
.PHONY: path-compare
path-compare:
	@test -n "$(PATHS_BASE)" || { echo "path-compare: PATHS_BASE names no views folder"; exit 1; }
	@mkdir -p $(PATHS_OUT)
	@$(call path_trace,$(PATHS_BASE),$(PATHS_OUT)/base) >$(PATHS_OUT)/base.log 2>&1 \
	  || { grep -h "^FAIL\|^Error" $(PATHS_OUT)/base.log || tail -5 $(PATHS_OUT)/base.log; exit 1; }
	@$(call path_trace,$(PATHS_TRIAL),$(PATHS_OUT)/trial) >$(PATHS_OUT)/trial.log 2>&1 \
	  || { grep -h "^FAIL\|^Error" $(PATHS_OUT)/trial.log || tail -5 $(PATHS_OUT)/trial.log; exit 1; }
	@grep -h "^path_trace:" $(PATHS_OUT)/base.log $(PATHS_OUT)/trial.log
	@$(call path_compare,meas_ready_slow.rpt,meas_ready) >$(PATHS_OUT)/meas_ready.txt || { cat $(PATHS_OUT)/meas_ready.txt; exit 1; }
	@$(call path_compare,fe_inputs_slow.rpt,fe_*) >$(PATHS_OUT)/fe_inputs.txt || { cat $(PATHS_OUT)/fe_inputs.txt; exit 1; }
	@sed -n '/^part /,/^path_compare: parts/p' $(PATHS_OUT)/meas_ready.txt $(PATHS_OUT)/fe_inputs.txt

# HOLD CELLS
# Each hold cell of a stage's database with the worst hold path through it
# in every scene of the flow, on that stage's parasitics (placement, groute,
# flow or signoff). The database is read as it stands and never made here.
HOLD_CELLS_DB ?= $(FLOW_DIR)/5_final.odb
HOLD_CELLS_PARASITICS ?= flow
HOLD_CELLS_PATTERN ?= hold*
HOLD_CELLS_OUT ?= $(REPORTS)/hold_cells/$(notdir $(basename $(HOLD_CELLS_DB)))_$(HOLD_CELLS_PARASITICS).tsv
# Each cell is counted for the first stage whose DEF holds it.
hold_stages_3_cts := cts=3_cts
hold_stages_4_1_groute := $(hold_stages_3_cts) groute=4_1_groute
hold_stages_4_2_route := $(hold_stages_4_1_groute) route=4_2_route
hold_stages_4_3_eco := $(hold_stages_4_2_route) eco=4_3_eco
hold_stages_5_final := $(hold_stages_4_3_eco)
hold_stage_args = $(foreach stage,$(hold_stages_$(notdir $(basename $(HOLD_CELLS_DB)))),--stage $(subst =,=$(dir $(HOLD_CELLS_DB)),$(stage)).def)
.PHONY: hold-cells
hold-cells:
	$(call need_file,$(HOLD_CELLS_DB),hold-cells)
	@mkdir -p $(dir $(HOLD_CELLS_OUT))
	@FLOW_INPUT=$(HOLD_CELLS_DB) FLOW_TREE_BUILT=1 HOLD_CELLS_PARASITICS=$(HOLD_CELLS_PARASITICS) \
	  HOLD_CELLS_PATTERN='$(HOLD_CELLS_PATTERN)' HOLD_CELLS_OUT=$(HOLD_CELLS_OUT) \
	  $(call run_pnr,scripts/hold_cells.tcl,$(HOLD_CELLS_OUT:.tsv=.log)) \
	  || { grep -h "^FAIL\|^Error" $(HOLD_CELLS_OUT:.tsv=.log) || tail -5 $(HOLD_CELLS_OUT:.tsv=.log); exit 1; }
	@grep -h "^hold_cells:" $(HOLD_CELLS_OUT:.tsv=.log)
	@python3 scripts/hold_cells.py $(HOLD_CELLS_OUT) $(hold_stage_args) --pattern '$(HOLD_CELLS_PATTERN)' \
	  --cells $(HOLD_CELLS_OUT:.tsv=.cells.tsv) >$(HOLD_CELLS_OUT:.tsv=.txt) || { cat $(HOLD_CELLS_OUT:.tsv=.txt); exit 1; }
	@sed -n '/^scene /,/^$$/p;/^modes that need/,/^$$/p' $(HOLD_CELLS_OUT:.tsv=.txt)

# A stage's hold repair again on its own database, under the test modes of
# HOLD_TRIAL_MODES (none for func alone), the repair or sign-off aim, and a
# margin (empty for the flow's): the clock tree stage's with its hold cells
# taken out, on placement estimates, or the ECO stage's on a routed database
# as it stands (HOLD_TRIAL_STRIP=0 HOLD_TRIAL_PARASITICS=flow).
HOLD_TRIAL_DB ?= $(FLOW_DIR)/3_cts.odb
HOLD_TRIAL_MODES ?= shift capture
HOLD_TRIAL_AIM ?= repair
HOLD_TRIAL_MARGIN ?=
HOLD_TRIAL_STRIP ?= 1
HOLD_TRIAL_PARASITICS ?= placement
HOLD_TRIAL_TAG = $(notdir $(basename $(HOLD_TRIAL_DB)))_func$(foreach mode,$(HOLD_TRIAL_MODES),_$(mode))_$(HOLD_TRIAL_AIM)$(HOLD_TRIAL_MARGIN)
HOLD_TRIAL_LOG ?= $(REPORTS)/hold_trial/$(HOLD_TRIAL_TAG).log
.PHONY: hold-trial
hold-trial:
	$(call need_file,$(HOLD_TRIAL_DB),hold-trial)
	@mkdir -p $(dir $(HOLD_TRIAL_LOG))
	@FLOW_INPUT=$(HOLD_TRIAL_DB) FLOW_TREE_BUILT=1 FLOW_TEST_SDCS="$(foreach mode,$(HOLD_TRIAL_MODES),$(mode) constraints/$(mode).sdc)" \
	  HOLD_TRIAL_PATTERN='$(HOLD_CELLS_PATTERN)' HOLD_TRIAL_AIM=$(HOLD_TRIAL_AIM) HOLD_TRIAL_MARGIN=$(HOLD_TRIAL_MARGIN) \
	  HOLD_TRIAL_STRIP=$(HOLD_TRIAL_STRIP) HOLD_TRIAL_PARASITICS=$(HOLD_TRIAL_PARASITICS) \
	  $(call run_pnr,scripts/hold_trial.tcl,$(HOLD_TRIAL_LOG)) \
	  || { grep -h "^FAIL\|^Error" $(HOLD_TRIAL_LOG) || tail -5 $(HOLD_TRIAL_LOG); exit 1; }
	@grep -h "^hold_trial:" $(HOLD_TRIAL_LOG)

# Clock arrivals of the port registers and the record FIFO's entry gates
# against the registers' mean on a stage's database.
PORT_CLOCKS_DB ?= $(FLOW_DIR)/5_final.odb
PORT_CLOCKS_PARASITICS ?= signoff
PORT_CLOCKS_SCENE ?= slow
PORT_CLOCKS_GROUPS ?= fe_registers u_fe_port.port_*/CLK entry_gates u_record_fifo.g_entry*.u_entry_gate.u_cell*/CLK
PORT_CLOCKS_LOG ?= $(REPORTS)/port_clocks/$(notdir $(basename $(PORT_CLOCKS_DB)))_$(PORT_CLOCKS_PARASITICS).log
.PHONY: port-clocks
port-clocks:
	$(call need_file,$(PORT_CLOCKS_DB),port-clocks)
	@mkdir -p $(dir $(PORT_CLOCKS_LOG))
	@FLOW_INPUT=$(PORT_CLOCKS_DB) FLOW_TREE_BUILT=1 PORT_CLOCKS_PARASITICS=$(PORT_CLOCKS_PARASITICS) \
	  PORT_CLOCKS_SCENE=$(PORT_CLOCKS_SCENE) PORT_CLOCKS_GROUPS='$(PORT_CLOCKS_GROUPS)' \
	  PORT_CLOCKS_WORK=$(basename $(PORT_CLOCKS_LOG))_spef \
	  $(call run_pnr,scripts/port_clocks.tcl,$(PORT_CLOCKS_LOG)) \
	  || { grep -h "^FAIL\|^Error" $(PORT_CLOCKS_LOG) || tail -5 $(PORT_CLOCKS_LOG); exit 1; }
	@grep -h "^port_clocks:" $(PORT_CLOCKS_LOG)

# The clock tree stage again from a placement, in a folder of its own, with
# the test modes of CTS_TRIAL_MODES (none for func alone).
CTS_TRIAL_PLACE ?= $(FLOW_DIR)/2_place.odb
CTS_TRIAL_MODES ?= shift capture
CTS_TRIAL_OUT ?= build/cts_trial/func$(foreach mode,$(CTS_TRIAL_MODES),_$(mode))
.PHONY: cts-trial
cts-trial:
	$(call need_file,$(CTS_TRIAL_PLACE),cts-trial)
	@mkdir -p $(CTS_TRIAL_OUT)/reports
	@FLOW_INPUT=$(CTS_TRIAL_PLACE) FLOW_OUTPUT=$(CTS_TRIAL_OUT)/3_cts FLOW_TREE_BUILT=0 FLOW_REPORTS=$(CTS_TRIAL_OUT)/reports \
	  FLOW_TEST_SDCS="$(foreach mode,$(CTS_TRIAL_MODES),$(mode) constraints/$(mode).sdc)" \
	  $(call run_pnr,flow/cts.tcl,$(CTS_TRIAL_OUT)/3_cts.log) || { tail -20 $(CTS_TRIAL_OUT)/3_cts.log; exit 1; }
	@grep -h "Inserted .* hold buffers\|Inserted .* buffers\|^Clock tree:\|^worst slack" $(CTS_TRIAL_OUT)/3_cts.log

# Spoiled copies of the path reports and hold-cell tables on which the two
# readers must fail: a path cut before its required time, a line that no
# rule reads, a table whose session did not finish, a slack that is no
# number, and a DEF cut inside its components.
PATHS_CASES_OUT ?= $(TESTS_DIR)/paths_cases
PATHS_CASES_REPORT ?= $(PATHS_OUT)/trial/meas_ready_slow.rpt
PATHS_CASES_TABLE ?= $(HOLD_CELLS_OUT)
PATHS_CASES_DEF ?= $(FLOW_DIR)/3_cts.def
.PHONY: paths-cases
paths-cases:
	$(call need_file,$(PATHS_CASES_REPORT),paths-cases)
	$(call need_file,$(PATHS_CASES_TABLE),paths-cases)
	$(call need_file,$(PATHS_CASES_DEF),paths-cases)
	@mkdir -p $(PATHS_CASES_OUT)
	@sed '/data required time/,$$d' $(PATHS_CASES_REPORT) >$(PATHS_CASES_OUT)/cut.rpt
	@sed '0,/input external delay/s//input external delay\n   0.0100    5.0000   ^ odd line/' $(PATHS_CASES_REPORT) >$(PATHS_CASES_OUT)/odd.rpt
	@grep -v '^#cells' $(PATHS_CASES_TABLE) >$(PATHS_CASES_OUT)/unfinished.tsv
	@awk -F'\t' -v OFS='\t' 'NR == 2 {$$4 = "slack"} {print}' $(PATHS_CASES_TABLE) >$(PATHS_CASES_OUT)/no_number.tsv
	@sed '/^END COMPONENTS/,$$d' $(PATHS_CASES_DEF) | head -n -100 >$(PATHS_CASES_OUT)/cut.def
	@for case in cut odd; do \
	  if python3 scripts/path_compare.py $(PATHS_CASES_REPORT) $(PATHS_CASES_OUT)/$$case.rpt --start '*' \
	    >$(PATHS_CASES_OUT)/$$case.log; then echo "paths-cases: path_compare.py passed $$case.rpt"; exit 1; fi; \
	  grep '^FAIL' $(PATHS_CASES_OUT)/$$case.log || { echo "paths-cases: $$case.rpt ended without a FAIL line"; exit 1; }; \
	done
	@for case in unfinished no_number; do \
	  if python3 scripts/hold_cells.py $(PATHS_CASES_OUT)/$$case.tsv >$(PATHS_CASES_OUT)/$$case.log; then \
	    echo "paths-cases: hold_cells.py passed $$case.tsv"; exit 1; fi; \
	  grep '^FAIL' $(PATHS_CASES_OUT)/$$case.log || { echo "paths-cases: $$case.tsv ended without a FAIL line"; exit 1; }; \
	done
	@if python3 scripts/hold_cells.py $(PATHS_CASES_TABLE) --stage cut=$(PATHS_CASES_OUT)/cut.def >$(PATHS_CASES_OUT)/cut_def.log; then \
	  echo "paths-cases: hold_cells.py passed cut.def"; exit 1; fi
	@grep '^FAIL' $(PATHS_CASES_OUT)/cut_def.log || { echo "paths-cases: cut.def ended without a FAIL line"; exit 1; }
	@echo "paths-cases: both readers fail the five spoiled inputs"
