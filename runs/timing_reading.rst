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
  +0.002 ns of hold. Runs 15 and 16 later read hold 21 and 29 ps above
  sign-off's at a scan input's first register, and from release 1.5 the
  hold gate asks for 5% of the fast corner's mean register clock arrival
  (Release 1.5).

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


The meas_ready path and the hold cells of release 1.1
-----------------------------------------------------

Between release 1.0 (layout run 8, ``7270b60``) and release 1.1 (layout
run 10, ``fbba059``) sign-off's worst setup fell from +0.825 to +0.607 ns on
the same path, ``meas_ready`` into a record FIFO entry gate, and the worst
front-end input from +0.987 to +0.867 ns (+0.990 and +0.868 ns in the port
table of the views). The clock tree stage put in 1,151 hold cells where run
8's had 606, 1,147 of them from its hold repair and 4 from its setup repair.
We traced both port paths cell by cell on the two layouts and sorted every
hold cell by the scenes whose hold paths need it.

The figures come from sign-off's release runs of both layouts (func, slow
corner) and from these targets, run at 4 threads on the builds of the two
releases:

- ``make path-compare`` times both layouts' hand-off views (SPEF scaled as
  sign-off scales it, constraints/func.sdc) and splits each slack change
  into parts. The views read the ``meas_ready`` path 14 and 16 ps below
  sign-off (+0.811 and +0.591 ns), and their parts agree with sign-off's
  within 4 ps.
- ``make hold-cells`` reads a stage's database. For every hold cell and
  scene it finds the worst hold path through the cell and subtracts the
  cell's own delay on that path, which is the slack the path would keep
  without the cell, loads and slews aside.
- ``make hold-trial`` takes a stage's hold cells out and runs its hold
  repair again under chosen scenes, aim and margin. ``make cts-trial`` runs
  the clock tree stage again from a placement, and ``make port-clocks``
  reads the port registers' clocks against the registers' mean.

The meas_ready path
~~~~~~~~~~~~~~~~~~~

Sign-off's worst path of each release, in parts (ns):

================================  =======  =======  ============
Part                              Run 8    Run 10   Slack change
================================  =======  =======  ============
Reference register's clock        2.0143   1.9302   +0.0841
Input delay                       3.0000   3.0000   0
Port and port buffer              0.1500   0.1433   +0.0067
Other cells and their wires       1.4808   1.5723   -0.0915
Wire into the gate                0.0062   0.0089   -0.0027
Capture clock at the entry gate   1.1338   1.0282   -0.1056
Gate's setup time                 0.1237   0.2330   -0.1093
Slack                             +0.8249  +0.6065  -0.2184
================================  =======  =======  ============

The input delay counts from the register nearest the registers' mean
arrival, whose late clock moved from 2.014 to 1.930 ns with the tree (the
mean itself from 1.918 to 1.838 ns). The uncertainty (0.2 ns) and pessimism
removal (0) did not change. The views split the wires out, 0.040 ns in 13
wires on run 8 and 0.039 ns in 16 on run 10, so the wires play no part.

The data path cell by cell on the views, with each cell's delay taken
together with the wire into its input and the slew at its output (ns):

====  ======================================  =====  ======  ========================================  =====  ======
Step  Run 8                                   Slew   Delay   Run 10                                    Slew   Delay
====  ======================================  =====  ======  ========================================  =====  ======
1     ``meas_ready`` falling                  0.048  0.0258  ``meas_ready`` rising                     0.051  0.0230
2     ``input82`` buf_16                      0.038  0.1248  ``input82`` buf_8                         0.040  0.1213
3     ``_119350_`` and2_2                     0.053  0.1531  ``_086469_`` nand2_2                      0.092  0.0973
4     ``_119351_`` a21oi_2                    0.120  0.1355  ``remap63027`` a21oi_1                    0.128  0.1630
5     ``_119352_`` nand3_1                    0.137  0.1733  ``remap63028`` nor2_2                     0.062  0.0964
6     ``_128713_`` or2_2                      0.114  0.3250  ``_119587_`` and2_1                       0.063  0.1467
7     ``_128721_`` inv_8                      0.063  0.0821  ``remap63298`` nand2_2                    0.036  0.0528
8     ``rebuffer20497`` inv_8                 0.042  0.0679  ``hold97772`` buf_1                       0.085  0.1378
9     ``rebuffer27910`` buf_16                0.040  0.1275  ``remap63299`` inv_4                      0.092  0.1070
10    ``rebuffer22740`` buf_8                 0.046  0.1379  ``rebuffer18524`` inv_8                   0.066  0.0910
11    ``_128742_`` o21ai_1                    0.157  0.0870  ``rebuffer12246`` inv_8                   0.049  0.0705
12    ``rebuffer43293`` inv_2                 0.086  0.1234  ``rebuffer12247`` inv_2                   0.067  0.0811
13    ``rebuffer43295`` inv_8                 0.066  0.0805  ``rebuffer28108`` buf_2                   0.118  0.1971
14    gate ``g_entry[6]`` tap_ne, rising      0.067  0.0062  ``_128712_`` nand2_1                      0.066  0.1031
15                                                           ``rebuffer62314`` inv_1                   0.055  0.0723
16                                                           ``rebuffer62315`` inv_2                   0.172  0.1718
17                                                           gate ``g_entry[5]`` tap_se, falling       0.172  0.0090
====  ======================================  =====  ======  ========================================  =====  ======

The capture clock reaches run 8's gate copy from the trunk's tap through
two tree buffers (``clkbuf_1_0__f`` and ``clkbuf_leaf_11`` under
``tap_ne``) and run 10's through one (``clkbuf_leaf_2`` under ``tap_se``).
The 0.218 ns are made of four parts:

- The gate's setup time costs 0.109 ns. Run 10's path ends on a falling
  enable with a slew of 0.172 ns, because the last inverter
  (``rebuffer62315``, an inv_2) drives both copies of the entry gate through
  65 fF. The slow Liberty gives the clock gate a setup of 0.124 ns for a
  rising enable at run 8's 0.067 ns, 0.195 ns for a falling one at that
  slew and 0.233 ns at 0.172 ns, so the edge costs 0.071 ns and the slew
  0.038 ns (both read at run 10's clock slew of 0.065 ns).
- The capture clock arrives 0.106 ns earlier at the gate copy under
  ``tap_se``, one tree level nearer the trunk.
- The data cells are 0.092 ns slower, all of it from ``hold97772``, a hold
  buffer of 0.137 ns on the path. Without it run 10's cells would be 0.045
  ns faster than run 8's. The cell first appears in the ECO stage's DEF,
  and neither reading needs it. The worst hold path through it would keep
  +0.146 ns without it under the flow's repair aim and +0.345 ns under
  sign-off's reading, both at the fast corner.
- The reference register moved 0.084 ns earlier, which gains as much.

The path is not the only one held back by hold cells. On the views the
worst paths of the 77 worst ``meas_ready`` endpoints of run 10, all in the
record FIFO, pass 35 hold cells between them: 16 from the ECO stage, 5 from
detail route, 13 from global route and 1 from the tree stage. The first
endpoint whose path passes none has +0.7745 ns. ``hold97772`` lies on 9 of
these paths, so taking it out alone would lift the gate path but leave the
next endpoints where they are. Sign-off's reading needs none of the 35 to
keep the hold margin.

The front-end inputs
~~~~~~~~~~~~~~~~~~~~

The worst front-end input (``fe_sample_1[8]`` on run 8, ``fe_sample_1[2]``
on run 10) runs from the port through its input delay cell (dlygate4sd3,
0.658 and 0.652 ns) straight into its port register. Sign-off's reports list
no front-end path, so the parts come from the views (ns):

==================================  =======  =======  ============
Part                                Run 8    Run 10   Slack change
==================================  =======  =======  ============
Reference register's clock          2.0120   1.9270   +0.0850
Input delay                         4.3300   4.3300   0
Port, delay cell and wire           0.6721   0.6608   +0.0113
Capture clock at the port register  1.8841   1.6657   -0.2184
Setup time                          0.3463   0.3463   0
Slack                               +0.9897  +0.8676  -0.1221
==================================  =======  =======  ============

The port register's clock moved 0.133 ns further ahead of the reference.
``make port-clocks`` reads the 33 front-end input registers and the 16
entry gate copies against the registers' mean at the slow corner, each pin
midway between its early and late arrival (ns):

==============================================  ===========  ================
Database                                        Input regs   Entry gates
==============================================  ===========  ================
Run 8, tree stage, placement estimates          +0.051       -0.728 to -0.583
Run 8, final, sign-off's parasitics             +0.070       -0.782 to -0.637
Run 10, tree stage, placement estimates         -0.060       -0.712 to -0.325
Run 10, final, sign-off's parasitics            -0.086       -0.758 to -0.334
Run 10's placement, tree stage with func alone  +0.015       -0.704 to -0.329
==============================================  ===========  ================

Input registers are given as their mean offset. Run 10's tree kept its
3,858 buffers and their sizes through every later stage, and 176 of them
moved by up to 9 um where later stages placed cells. The tree stage run again from run 10's placement with the
three modes wrote run 10's tree stage DEF byte for byte, and with func alone
it put the input registers 0.074 ns later. Of the 0.111 ns that the input
registers moved at the tree stage between the releases, 0.074 ns came with
the test modes on the same placement and 0.037 ns with the placement. The
entry gate copies arrive 0.33 to 0.78 ns before the mean in both releases,
as gates at the head of their gated trees do. Why the tree builder moves
the input registers with the modes was not traced.

Hold cells by stage and scene
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold cells in each stage's DEF, and those that the stage put in:

=============  =====  ======  =============  ==============
Stage          Run 8  Run 10  Put in, run 8  Put in, run 10
=============  =====  ======  =============  ==============
Clock tree     606    1,151   606            1,151
Global route   1,528  1,702   922            551
Detail route   2,396  2,905   868            1,203
ECO            2,483  4,124   87             1,219
=============  =====  ======  =============  ==============

A cell is sorted by the modes in whose scenes its path would fall under the
0.1 ns margin without it. A cell needed in a func scene counts as func,
whatever else needs it. Run 10's tree stage database, read as that stage's
repair read it (placement estimates, repair aim), by the endpoint of the
path that binds each cell:

=====================  ====  ============  =================  ====
Binding endpoint       func  Capture only  Shift and capture  None
=====================  ====  ============  =================  ====
SRAM ``A_DIN``         605   23            2                  19
``D``                  175   28            11                 63
``SCD`` scan input     128   14            11                 5
SRAM ``A_ADDR``        45    3             3                  4
Output ports           11    0             0                  1
All 1,151              964   68            27                 92
=====================  ====  ============  =================  ====

By unit the stacker slices hold 610 of them (556 func), the correlator 195,
the cross-rate unit 88, the notch bank 86, the register file 67, the APB
slave 40, the loop unit 28, the record FIFO 25 and the output ports 12. No
cell is needed by shift alone, none is bound by an ``SCE``, ``GATE`` or
``RESET_B`` endpoint, and no binding path crosses between ``clk`` and
``pclk`` in any scene. The flow therefore adds nothing for paths that
capture.sdc or shift.sdc time without hold.

The capture scenes bind 1,099 of the 1,151 cells, although func needs 964
of them, because under the repair aim the router reads hold lower in
capture than in func on the same path. On run 10's final layout capture at
the fast corner reads 0 to 25 ps below func on the path of every hold cell,
and lower on 4,060 of the 4,124 (``hold93150`` +0.167 against +0.191 ns).
``report_checks`` of that path puts the whole difference in the library hold time that the coupling push
gives (-0.075 against -0.099 ns). Sign-off reads the three modes alike
(+0.110 ns in each).

Run 10's final layout under both readings, counting the cells whose path
would fall under the margin without them and those whose path would fail:

==============================  ============  ============  =======  ============
Reading, 4,124 cells            Under 0.1 ns  Of them func  Failing  Of them func
==============================  ============  ============  =======  ============
Repair aim, flow's extraction   884           705           181      114
Sign-off's aim and parasitics   492           491           24       24
==============================  ============  ============  =======  ============

Under sign-off's reading 1,159 cells lie on paths that would fall under the
margin without every hold cell on them, and 50 on paths that would fail.
None of the 1,219 cells of the ECO stage is needed by either reading. On
run 8's final layout sign-off's reading needs 606 of its 2,483 cells for the
margin and 53 for hold itself, all for func.

Trials
~~~~~~

The tree stage's hold repair again on each release's tree stage database,
with its hold cells taken out (placement estimates):

======================  =====================  ========  ======  ==========
Database                Modes                  Aim       Margin  Hold cells
======================  =====================  ========  ======  ==========
Run 8 tree stage        func                   repair    0.1     573
Run 8 tree stage        func, shift, capture   repair    0.1     699
Run 8 tree stage        func, shift, capture   repair    0       0
Run 10 tree stage       func                   repair    0.1     982
Run 10 tree stage       func, shift            repair    0.1     1,032
Run 10 tree stage       func, capture          repair    0.1     1,156
Run 10 tree stage       func, shift, capture   repair    0.1     1,156
Run 10 tree stage       func, shift, capture   repair    0       156
Run 10 tree stage       func                   sign-off  0.1     701
Run 10 tree stage       func, shift, capture   sign-off  0.1     701
Func-only tree stage    func                   repair    0.1     706
Func-only tree stage    func, shift, capture   repair    0.1     784
======================  =====================  ========  ======  ==========

The last two rows are on the tree stage run again from run 10's placement
with func alone (``make cts-trial``), which put in 719 hold cells and 2,218
setup buffers. With the three modes the same stage put in 1,147 hold cells
and 3,413 setup buffers.

The ECO stage's hold repair again on run 10's routed database (flow's
extraction, no cell taken out) put in 1,228 cells with the three modes, 368
with func alone, 606 under sign-off's aim and none with a margin of -0.001
ns. Its worst hold was +0.109 ns before the repair, so all of these cells
pad ends that already meet the margin, and the router says so in its log.
Run 8's ECO stage, which timed func alone, padded 87.

Cause
~~~~~

The 541 cells added after the tree come from the test modes and the
placement, not from hold paths that sign-off leaves out:

- The test modes brought about 430. On run 10's placement the tree stage
  puts in 1,147 hold cells with the three modes and 719 with func alone. Of
  these 428 cells, the hold repair's capture scenes ask for 174 (982
  against 1,156 on the same database, while shift adds 50 alone and
  nothing beside capture). The rest come through the setup repair, whose
  three-mode netlist needs 982 cells for func alone where the func-only
  netlist needs 706.
- The placement and the flow's other changes since run 8 brought about
  110 (719 cells on run 10's placement with func alone against 606 on run
  8's).
- Both are paid at the margin. The router's log of run 10's tree stage
  counts 1,076 of its 1,178 hold misses as meeting hold and missing the
  margin alone, and notes that under its aim a margin set for switching
  neighbours is paid twice. With a margin of 0 the same repair needs 156
  cells, and under sign-off's aim with the 0.1 ns margin it needs 701 in
  any set of modes.

The setup loss on ``meas_ready`` has causes of its own. The entry gate's
falling enable through an inv_2 costs 0.109 ns, the gate copy one tree
level nearer the trunk 0.106 ns and an ECO padding cell on the path 0.137
ns, and the reference moving 0.084 ns earlier gives some of it back. The front-end input loss is the
input registers' clock, 0.133 ns further ahead of the reference. At the
tree stage's estimates two thirds of the registers' move came with the test
modes.

Fix we recommend for the flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Stop the ECO stage's padding. Its 1,219 cells are needed by neither
  reading, and they sit on the worst ``meas_ready`` paths. A margin just
  under 0 stops it, and the trial put in no cell, but it gives up the
  margin too. The
  router's hold repair has an option that keeps the margin and pads nothing
  beyond it. That option needs a hook of its own in tools/pnr_hooks.tcl, for
  example ``flow_repair_hold {margin}``.
- Repair hold under sign-off's aim (1.01, coupling 1) with the 0.1 ns
  margin, or keep the repair aim with a margin near 0, while setup repairs
  keep the repair aim. Under sign-off's aim the three modes need no more
  hold cells than func (701 and 701 at the tree stage), so neither a hold
  margin by scene nor a capture-mode exclusion beyond what the constraints
  state is needed.
- Keep the port registers near the mean at the tree stage. The input
  registers' 0.133 ns and the entry gate copy's 0.106 ns are both clock
  arrival, not logic. ``make port-clocks`` on the tree stage's database
  shows the drift. A skew bound for the tree builder would need a hook.
- Drive the entry gates' enable with a cell sized for both gate copies, or
  give each copy its own driver, so that a falling enable keeps its slew
  near 0.07 ns.

None of these was run through a whole flow, so their effect on a layout is
not measured.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

``make paths-cases`` spoils copies of run 10's path report, hold-cell table
and tree stage DEF, and both readers fail each one::

  FAIL build/record/paths_cases/cut.rpt: the path from meas_ready has no slack line
  FAIL build/record/paths_cases/odd.rpt: unparsed line: 0.0100    5.0000   ^ odd line
  FAIL build/record/paths_cases/unfinished.tsv has no #cells line: the session did not finish
  FAIL build/record/paths_cases/no_number.tsv line 2 has no number for slack, delay or chain
  FAIL build/record/paths_cases/cut.def has no complete COMPONENTS section

The sessions failed on a missing database, a pattern that matches no cell
(``FAIL no cell matches nohold*``), an unknown parasitics or aim name, a
scene that the session lacks, no base views, and the fast SPEF given as the
slow one::

  FAIL .../fastviews/raglan_elr_slow.spef is not the slow corner's extraction (capacitance unit 1.12 PF)

``path_compare.py`` also fails when its parts do not add up to the report's
slack within the rounding of its lines.

What stays open
~~~~~~~~~~~~~~~

- A cell's need is read with the cell taken out alone, from its delay on
  its worst path. Loads and slews that change without it are not modelled,
  and cells in a chain are counted together only in the chain figures.
- The trials keep the cells that hold repair resized. The global and detail
  route stages were not tried again, and no fix was run through a whole
  flow.
- The router's option that pads nothing beyond the margin was not tried,
  because it needs a hook.
- The views read the ``meas_ready`` path 14 and 16 ps below sign-off. The
  front-end path has no line in sign-off's reports, so its parts come from
  the views alone.
- Why the tree builder puts the input registers earlier with the test
  modes was not traced.
- The flow has no scene at the typical corner, so hold cells were not read
  there.

The reading's setup gap, release 1.2
------------------------------------

Release 1.2 aims every repair at sign-off's reading (late data 1.01, no
coupling push), so the reading that the route gate judges is also the one
that the repairs keep their margins against. The gap between that reading
(finish stage, sign-off's parasitics) and sign-off's setup slack was read
on every layout that sign-off timed:

=======  ==============================  ========  =========  ========
Run      Worst path in sign-off          Reading   Sign-off   Gap
=======  ==============================  ========  =========  ========
8        ``meas_ready`` to entry gate    +0.728    +0.825     -0.097
9        ``meas_ready`` to entry gate    +0.563    +0.563     +0.000
10       ``meas_ready`` to entry gate    +0.654    +0.607     +0.048
11       station 4 timebase wrap         +0.203    +0.448     -0.245
13       station 4 timebase wrap         +0.178    +0.319     -0.141
=======  ==============================  ========  =========  ========

Figures are in ns. Runs 11 and 13 are trial layouts of this release
(Runs), timed by ``signoff run --only slack`` and the other checks that
give the record's figures.

Both signs were traced to a cause.

- Below sign-off. On run 11 the worst path is the 38-cell wrap adder of
  station 4's timebase, the same path in both readings. Read again with
  the router's factor for a gate whose other inputs switch near its edge
  set to 0, which sign-off's timer does not model, the reading rises from
  +0.203 to +0.318 ns, and with the late-data share at 1.0 as well to
  +0.372 ns. The rest, 0.076 ns, lies in the two extractions, since
  sign-off extracts the routed metal anew: on this path some nets' slews
  differ by up to 0.06 ns between them (``_088523_``, 0.203 against
  0.146 ns).
- Above sign-off. On run 10 the worst endpoint is the clock-gating check
  of a record FIFO entry gate behind ``meas_ready``. The capture clock at
  the gate agrees within 3 ps, and the data cells within 0.02 ns. The
  input is launched at its reference register's clock arrival, which
  sign-off takes with its 5% late derate (1.930 ns) and the reading
  without it (1.830 ns). The router's aim at sign-off leaves derates off
  the clock paths of port delays, and neither stopping nor repeating its
  alignment of port clocks changed that. A port path can therefore be
  read up to 5% of the registers' mean arrival above sign-off, 0.10 ns at
  the 2.07 ns of run 13. On run 8 the same port path still read below
  sign-off, because the share and the router's other factors outweighed
  it, and paths between registers read below sign-off on every layout.

The route gate's setup allowance is that 0.10 ns (tools/route_gate.py),
in place of the 48 ps fitted to run 10 alone. ``make route-gate-cases``
fails a log whose reading is +0.030 ns, inside the allowance. The timing
settings give the gaps of runs 8 to 10 as measured. Hold read within 3 ps
of sign-off on every layout, and the hold gate keeps its 3 ps.
