The flow's timing reading against sign-off's
============================================

Since run 6 the flow read setup 0.85 to 0.93 ns below sign-off on every
layout, and the route gate let a negative reading through while
``route_setup`` stood in signoff/pending. The flow's stages aim at sign-off
with a margin: late data count 1.15 times their tables' delay, the share
that the router takes by default for a design with clock gates, and
switching neighbours add delay as the router foresees it (coupling factor
2). Sign-off reads this design faster.

Correlation on layout run 7
---------------------------

The layout of run 7 was rebuilt from ``b809cba`` (8 threads) and each
stage's database read again (``make timing-reading``, scripts/timing_reading.tcl)
under three aims, given as share of late data and coupling factor. Sign-off
reads slack only on the routed layout (``signoff run --only slack``, 574 s,
which gave the figures of the whole run of run 7). Wires are those of the
stage: estimates from placement for place and cts, from the global routes
for groute, extraction of the routed metal for final.

=======  =================  =================  =================  ==========
Stage    1.15, coupling 2   1.01, coupling 2   1.01, coupling 1   Sign-off
=======  =================  =================  =================  ==========
place    -0.647 / -0.670    +0.176 / -0.670    +0.487 / -0.649    not read
cts      -0.225 / +0.089    +0.527 / +0.089    +0.887 / +0.111    not read
groute   -2.250 / +0.059    -1.233 / +0.059    +0.498 / +0.106    not read
final    -0.135 / +0.112    +0.598 / +0.112    +0.825 / +0.123    +0.833 / +0.092
=======  =================  =================  =================  ==========

Setup / hold worst slack in ns, setup at the slow corner and hold at the fast
one. Hold at placement is read with ideal clocks, before the tree.

The share alone leaves the routed reading 0.235 ns below sign-off. The rest
is the coupling push, which sign-off does not apply: with both set to
sign-off's (1.01 and 1) the flow reads the routed layout within 0.01 ns of
sign-off's setup and 0.03 ns of its hold. At global route the coupling push
costs 1.7 ns, which is why the groute reading looked far worse than the
routed one on every run.

Sign-off's worst setup paths on run 7 (slow corner, func)::

  Startpoint: meas_ready (input port clocked by clk)  Endpoint: u_record_fifo.g_entry[5].u_entry_gate.u_cell  0.8328 slack (MET)
  Startpoint: meas_ready (input port clocked by clk)  Endpoint: u_record_fifo.g_entry[1].entry[88]$_DFF_P_   0.8474 slack (MET)
  Startpoint: u_cross_rate.clean_sample[20]$_DFFE_PP_  Endpoint: g_station[6].u_stacker_slice.stack_data[61]$_DFFE_PP_  0.8702 slack (MET)

Fix
---

- flow/settings/timing.tcl names both aims. The stages keep the repair
  margin (1.15 and 2), so the layouts do not change. The final stage prints
  its timing again under sign-off's reading (1.01 and 1), after the database
  is written, as ``Sign-off reading: worst setup slack`` and ``... hold
  slack``.
- The route gate judges those two lines. A key in signoff/pending must carry
  a bound as the row's second word, and the gate passes a failing figure
  only up to it; a listed key without a bound fails. ``make
  route-gate-cases`` shows both failures on the cases in tests/cases/route_gate.
- With sign-off's reading the routed layout of run 7 passes the gate
  (+0.825 ns), so the ``route_setup`` row is removed.

Clean-sample broadcast
----------------------

In sign-off's reading the worst setup path is the ``meas_ready`` input into
the record FIFO's entry gates (+0.833 ns), a port path held by its 3.0 ns
budget. The clean-sample broadcast from the cross-rate unit to station 6's
stacker is the worst path between registers, 0.037 ns behind it. It is not
the worst path, and a register stage in front of each pair of slices would
not raise the block's worst slack, so the RTL keeps its single broadcast.

The flow rebuilt with both aims named and the frozen core snapped with a
tolerance (flow/floorplan.tcl) wrote every stage's DEF and the final netlist
byte for byte as run 7 (8 threads), and its final log gives::

  Sign-off reading: worst setup slack 0.825
  Sign-off reading: worst hold slack 0.123
  route_setup      pass  0.825 setup slack at the slow corner as sign-off reads it, ns
  route_hold       pass  0.123 hold slack at the fast corner as sign-off reads it, ns
