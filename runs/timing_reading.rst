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

Hold reading of release 1.0
---------------------------

On the release 1.0 layout (run 8) the flow read hold at +0.124 ns where
sign-off read +0.078 ns, 46 ps on the unsafe side, although the settings
said the two agreed within 0.03 ns. The cause is the parasitics. Read with
sign-off's own SPEF files in the router's timer under the same aim, the
worst hold path came out at +0.0777 ns, sign-off's figure to the
picosecond, so neither the timer, the derates nor the coupling factor
accounts for the gap. The flow extracts the routed metal once and times
both corners on it, while sign-off scales the capacitance of its one
extraction by 1.12 at the slow corner and 0.88 at the fast one. The flow's
wire values also set the via resistance ten times below the technology
LEF's (2 against 20 ohms for Via1 to Via4), which sign-off uses. On the
worst path the flow read the capture clock's last leaf buffer 45 ps faster
than sign-off at nearly the same load (24.0 against 22.8 fF), so the
resistance of that net, most likely its vias, makes most of the 46 ps.

Fix
~~~

- flow/reading.tcl gives the routed reading sign-off's parasitics: the kit
  via resistances restored from the technology LEF, one extraction written
  as SPEF, and one copy for each corner with the capacitance unit scaled
  (``signoff_capacitance`` in flow/settings/timing.tcl), read into every
  scene of that corner. The finish stage prints its ``Sign-off reading``
  lines from it, and the clock-tree and SRAM-path checks read the layout
  through it too (scripts/read_layout.tcl).
- The repairs keep the flow's own extraction and margins, so the layout
  does not change for the reading.
- Estimates at placement, after the tree and at global route follow the
  router's extraction rules, which carry one capacitance for both corners.
  Setting wire values for a corner ends the estimate by rules, so these
  stages are read as they are, and their gap to the routed figure is a
  forecast, not a reading error.
- The route gate judges the corrected reading. The reading of run 8 still
  came out 3 ps above sign-off's hold, and that of run 10 48 ps above its
  setup, so the hold gate asks for 3 ps and the setup gate for 48 ps
  (tools/route_gate.py). ``make route-gate-cases`` fails a log with
  +0.002 ns of hold.

Before and after
~~~~~~~~~~~~~~~~

``make timing-reading READING_STAGE=STAGE READING_PARASITICS=flow|signoff
READING_AIMS="1.15:2 1.01:1"`` on each stage's database. Run 8 is the
release 1.0 layout (``7270b60``), read by the scripts of ``4c54e92``. Run 9
is the first build of release 1.1, by the flow of ``4c05615``, which times
the scan modes in every stage from placement on, and run 10 the delivered
one, whose flow also keeps the scan enable pin's net from repairs
(``fbba059``; Release 1.1). Both were read by the same scripts. Figures
are worst setup / worst hold in ns over every mode and corner of the
session.

=======  ======================  =================  =================  =================
Run      Stage and parasitics    1.15, coupling 2   1.01, coupling 1   Sign-off
=======  ======================  =================  =================  =================
8        place, estimates        -0.326 / -0.669    +0.465 / -0.649    not read
8        cts, estimates          -0.291 / +0.058    +0.735 / +0.099    not read
8        groute, estimates       -0.887 / +0.066    +0.679 / +0.104    not read
8        routed, flow's          -0.156 / +0.107    +0.828 / +0.124    +0.825 / +0.078
8        routed, sign-off's      -0.454 / +0.034    +0.728 / +0.081    +0.825 / +0.078
9        place, estimates        -0.293 / -0.669    +0.494 / -0.647    not read
9        cts, estimates          -0.157 / +0.094    +0.904 / +0.109    not read
9        groute, estimates       -0.356 / +0.027    +0.690 / +0.111    not read
9        routed, flow's          -0.083 / +0.113    +0.657 / +0.125    +0.563 / +0.114
9        routed, sign-off's      -0.281 / +0.087    +0.563 / +0.114    +0.563 / +0.114
10       place, estimates        -0.312 / -0.660    +0.476 / -0.636    not read
10       cts, estimates          -0.422 / +0.074    +0.726 / +0.107    not read
10       groute, estimates       -0.753 / +0.021    +0.594 / +0.041    not read
10       routed, flow's          -0.180 / +0.116    +0.723 / +0.128    +0.607 / +0.110
10       routed, sign-off's      -0.496 / +0.085    +0.654 / +0.110    +0.607 / +0.110
=======  ======================  =================  =================  =================

Hold at placement is read with ideal clocks, before the tree. The routed
reading under sign-off's aim (1.01, coupling 1) with sign-off's parasitics
is the one that the finish stage prints and the gate judges. Its gap to
sign-off:

=======  ================  ================  ================  ================
Run      Setup, before     Setup, after      Hold, before      Hold, after
=======  ================  ================  ================  ================
8        +0.003            -0.097            +0.046            +0.003
9        +0.094            +0.000            +0.011            +0.000
10       +0.117            +0.048            +0.018            +0.000
=======  ================  ================  ================  ================

A positive gap is a reading above sign-off's, on the unsafe side. The
setup reading of run 8 is 0.097 ns below sign-off's, on the safe side: its
worst path is the ``meas_ready`` port path, where the share of 1.01 adds
57 ps and the router's handling of the port's clock the rest. The setup
reading of run 10 is 48 ps above sign-off's, on the unsafe side, and the
setup gate carries it. Its cause was not traced. Sign-off's figures are
from its ``--only`` timing runs of each layout, which the whole runs
repeated (run 9: setup +0.5628, hold +0.1136 ns; run 10: setup +0.6065,
hold +0.1100 ns).

