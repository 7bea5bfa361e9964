# POWER AND AREA
# Read from the stage DEFs and a sign-off output folder as they stand, so
# that a missing file fails here instead of starting the flow.
POWER_AREA_FLOW ?= $(FLOW_DIR)
POWER_AREA_STAGES ?= floorplan=$(POWER_AREA_FLOW)/1_floorplan.def place=$(POWER_AREA_FLOW)/2_place.def \
  cts=$(POWER_AREA_FLOW)/3_cts.def groute=$(POWER_AREA_FLOW)/4_1_groute.def route=$(POWER_AREA_FLOW)/4_2_route.def \
  eco=$(POWER_AREA_FLOW)/4_3_eco.def recover=$(POWER_AREA_FLOW)/4_4_recover.def final=$(POWER_AREA_FLOW)/5_final.def
POWER_AREA_SIGNOFF ?= build/signoff/record
POWER_AREA_OUT ?= build/reports/power_area.rst
power_area = python3 scripts/power_area.py $(addprefix --liberty ,$(TYPICAL_LIBS)) --lef $(CELL_LEF)

.PHONY: power-area power-area-cases

power-area:
	@$(power_area) $(addprefix --stage ,$(POWER_AREA_STAGES)) --signoff $(POWER_AREA_SIGNOFF) --out $(POWER_AREA_OUT)

# The small case must print the lines of small.expected, and each bad input
# must fail with a FAIL line.
POWER_AREA_CASES := tests/cases/power_area
POWER_AREA_TESTS := $(TESTS_DIR)/power_area
power_area_case = $(power_area) --stage place=$(POWER_AREA_CASES)/place.def --out $(POWER_AREA_TESTS)/small.rst
POWER_AREA_SMALL := $(POWER_AREA_CASES)/final.def
POWER_AREA_RECORD := $(POWER_AREA_CASES)/signoff

power-area-cases:
	@mkdir -p $(POWER_AREA_TESTS)
	@$(power_area_case) --stage final=$(POWER_AREA_SMALL) --signoff $(POWER_AREA_RECORD) >$(POWER_AREA_TESTS)/small.log \
	  || { cat $(POWER_AREA_TESTS)/small.log; echo "power-area: the small case failed"; exit 1; }
	@while read -r line; do \
	  grep -qxF "$$line" $(POWER_AREA_TESTS)/small.log || { echo "power-area: the small case printed no '$$line'"; exit 1; }; \
	done <$(POWER_AREA_CASES)/small.expected
	@head -c 700 $(POWER_AREA_RECORD)/power/instances.tsv >$(POWER_AREA_TESTS)/truncated_instances.tsv
	@head -n 40 $(POWER_AREA_SMALL) >$(POWER_AREA_TESTS)/truncated.def
	@sed '3s/^set /sett /' $(POWER_AREA_RECORD)/activity/activity.tcl >$(POWER_AREA_TESTS)/unread_activity.tcl
	@for case in \
	  "truncated_instances final=$(POWER_AREA_SMALL) --instances $(POWER_AREA_TESTS)/truncated_instances.tsv" \
	  "unknown_cell final=$(POWER_AREA_CASES)/unknown_cell.def" \
	  "truncated_def final=$(POWER_AREA_TESTS)/truncated.def" \
	  "missing_def final=$(POWER_AREA_TESTS)/no_such.def" \
	  "power_off final=$(POWER_AREA_SMALL) --report $(POWER_AREA_CASES)/power_off.json" \
	  "unread_activity final=$(POWER_AREA_SMALL) --activity $(POWER_AREA_TESTS)/unread_activity.tcl"; do \
	  set -- $$case; name=$$1; shift; log=$(POWER_AREA_TESTS)/$$name.log; \
	  if $(power_area_case) --signoff $(POWER_AREA_RECORD) --stage "$$@" >$$log; then \
	    echo "power-area: passed $$name, which it must fail"; exit 1; \
	  fi; \
	  grep '^FAIL' $$log || { echo "power-area: $$name ended without a FAIL line"; exit 1; }; \
	done
	@echo "power-area: the small case gives its figures and the six bad ones fail"
