# CONTINUOUS INTEGRATION
# Sign-off's source checks with coverage, the flow at full size through
# detailed routing with its gates, the early constraint check on the placed
# design, the floorplan and scan targets, the clock tree's arrivals on the
# routed layout, the IR feed points, the scan enable network in capture with
# its bad case from the clock pins' edges, the test-pin windows' bad cases, the
# cells that only the SRAMs see, the power record's bad cases, the scan
# benches with their bad timing cases, the correlator lane's unit test with
# its mutant, the throughput and reset simulations, the bench's reset values
# from random start states, and the SRAM test bypass
# with its bad cases on the final netlist, the release figures of the final
# layout (slews against the data and clock network limits in every mode,
# reset paths, recovery and removal, ties and reset trees) with their bad
# cases, the SPEF totals' bad cases, and the final netlist's equivalence with
# the RTL. Each
# step stops the run on a failure that signoff/pending does not list.
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_OUT := build/ci

.PHONY: ci ci-sources route-gate route-gate-cases
ci: ci-sources route-gate-cases route-gate
	$(MAKE) early EARLY_OUT=$(CI_OUT)/early
	$(MAKE) check-floorplan
	$(MAKE) check-clock-tree check-feed-points scan-enable scan-enable-cases test-windows-cases
	$(MAKE) sram-cones-cases sram-cones power-area-cases release-figures release-figures-cases spef-totals-cases
	$(MAKE) scan-sim scan-capture scan-capture-cases throughput reset-start xcheck corr-lane corr-lane-cases sram-bypass sram-bypass-cases
	$(MAKE) equiv
	@echo "ci: 27 passed, 0 failed"

ci-sources:
	$(SIGNOFF) run signoff/$(TOP).toml --only $(CI_CHECKS) --out $(CI_OUT)/sources -j $(THREADS)

route-gate: $(FLOW_DIR)/5_final.odb
	$(call run_route_gate,$(LOGS)/$(ROUTED).log,$(LOGS)/5_final.log,signoff/pending)

# The gate must fail on a setup miss beyond its listed bound, on a listed key
# without a bound, on setup or hold inside the reading's gap to sign-off, and
# on a final log without the clock arrival that sizes the hold allowance.
ROUTE_GATE_CASES := tests/cases/route_gate
route-gate-cases:
	@for pending in pending_bound pending_unbounded; do \
	  if $(call run_route_gate,$(ROUTE_GATE_CASES)/route.log,$(ROUTE_GATE_CASES)/final_late.log,$(ROUTE_GATE_CASES)/$$pending) >/dev/null; then \
	    echo "route gate: passed $$pending, which it must fail"; exit 1; fi; \
	done
	@for final in final_narrow_hold final_narrow_setup final_no_arrival; do \
	  if $(call run_route_gate,$(ROUTE_GATE_CASES)/route.log,$(ROUTE_GATE_CASES)/$$final.log,signoff/pending) >/dev/null; then \
	    echo "route gate: passed $$final, which it must fail"; exit 1; fi; \
	done
	@echo "route gate: fails all five bad cases"
