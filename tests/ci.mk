# CONTINUOUS INTEGRATION
# Sign-off's source checks, the flow at full size through detailed routing
# with its gates, the early constraint check on the placed design, the
# floorplan and scan targets, the scan and reset simulations of the final
# netlist, and its equivalence with the RTL. Each step stops the run on a
# failure that signoff/pending does not list.
CI_CHECKS ?= lock,design,bench,mutants
CI_OUT := build/ci

.PHONY: ci ci-sources route-gate
ci: ci-sources route-gate
	$(MAKE) early EARLY_OUT=$(CI_OUT)/early
	$(MAKE) check-floorplan
	$(MAKE) scan-sim xcheck
	$(MAKE) equiv
	@echo "ci: 7 passed, 0 failed"

ci-sources:
	$(SIGNOFF) run signoff/$(TOP).toml --only $(CI_CHECKS) --out $(CI_OUT)/sources -j $(THREADS)

route-gate: $(FLOW_DIR)/5_final.odb
	$(call run_route_gate,$(LOGS)/4_2_route.log,$(LOGS)/5_final.log,signoff/pending)
