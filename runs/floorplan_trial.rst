Floorplan trial: inner macros facing the core
=============================================

In the floorplan of layout run 7 the SRAMs stand in pairs along the north
and south edges of the core. The outer macro of each pair faces in, and the
inner one is mirrored to face the same 140 um channel, so the logic of both
macros sits in that channel. Only Metal5 crosses the SRAMs, and it runs east
to west, so every net between a channel and the core leaves by one of the
channel's two mouths. Such a route made the 1.3 mm detour of run 2, and the
repairs on global routes have kept a fifth of the slew and load limits in
hand since then.

We tried turning the inner macro of each pair to face the core (R0 in the
north pairs, MX in the south pairs), so that only the outer macro's logic
would need the channel. The outline, rows, pins, gaps and channel height
stayed as frozen. Each inner macro's 20 um halo moved with its pin edge to
the core side. The channel's soft keep-outs are now measured from the halos
that face the channel, which leaves 110 um of rows in it instead of 100 um.
The trial lost on every figure that global routing gives, so it is not
adopted.

Building and comparing
----------------------

The floorplan setting ``inner_macro_faces`` chooses the inner macros'
orientation and stays at ``channel``. With that value the floorplan DEF of
``e6543bb`` is the same byte for byte as before. The trial was built from
``e6543bb`` with ``inner_macro_faces core``, from the netlist of layout run 7
to global routing, at 4 threads::

    make groute THREADS=4 FLOW_DIR=build/core/flow SYNTH_DIR=build/core/synth
    make compare-layouts THREADS=4 COMPARE_BASE=build/flow COMPARE_TRIAL=build/core/flow

The base is the layout of run 7 as built at ``b809cba`` with 8 threads. We
rebuilt it at 4 threads from ``44340c2``, and the DEF files of the floorplan,
placement, clock tree and global route were the same byte for byte, so the
thread count plays no part in the comparison. A second build of the
trial's floorplan and placement gave the same placement database, so the
later stages stood, and the figures were the same.

``make compare-layouts`` reads each stage's database and the flow's own
reports. A net passes a channel mouth when one of its global route guides
enters the channel (kept one gcell, 7.2 um, clear of the macros) and another
reaches out of the pair. The SRAM nets are those on a macro pin other than
the clock. Their length at placement is the half perimeter, and at global
route the guides' length from the first gcell's centre to the last. Repair
buffers are buffers, inverters and delay cells that were not in the
floorplan, without the clock tree, the scan enable tree and the port
buffers. Overflow counts gcells over the router's adjusted capacity in its
congestion reports.

Results
-------

=================================================  ===========  ===========
Figure                                             Run 7        Trial
                                                   ``b809cba``  ``e6543bb``
=================================================  ===========  ===========
Placement
Nets with pins in a channel and outside its pair   1,152        1,803
Longest SRAM net, half perimeter (um)              1,275        1,315
20 longest SRAM nets, half perimeter (um)          13,749       12,612
Worst setup, flow's report (ns)                    -0.34        -0.49
Total negative setup slack (ns)                    -127.64      -118.58
Repair buffers since the floorplan                 19,131       19,596
Clock tree
Worst setup (ns)                                   -0.21        -0.17
Total negative setup slack (ns)                    -39.59       -14.52
Global route
Nets through a channel mouth                       1,219        2,618
Replica pair, P0, P1, P2, P3                       164, 392,    639, 987,
                                                   258, 221,    485, 314,
                                                   220          431
Longest SRAM net, guides (um)                      964          5,054
20 longest SRAM nets, guides (um)                  9,415        26,502
Guide length of all nets (mm)                      6,584        8,674
Worst setup, flow's report (ns)                    -2.05        -6.91
Total negative setup slack (ns)                    -334.08      -1,847.74
Worst hold, flow's report (ns)                     +0.06        -0.82
Repair buffers since the floorplan                 21,884       27,581
Congested gcells, before repair                    391          3,404
Tracks over capacity, before repair                1,688        7,371
Congested gcells, after repair                     304          4,767
Tracks over capacity, after repair                 1,394        13,960
Edges with more wires than tracks, after repair    0            20
Cells and macros (um2)                             3,013,800    3,089,107
Core utilization                                   71%          73%
=================================================  ===========  ===========

The last edge count is the router's own, from its log. Up to the clock tree
the trial reads better, because the estimates before global routing do not
see the macros between a pin and its load.

Cause
-----

Global placement weighs a net by its half perimeter, so it still put part
of each inner macro's logic in the channel, 120 to 260 um from the pins as
the crow flies but on the far side of the macro. At placement 224 of the
1,565 signal pins of the five inner macros were wired to a cell in the
channel. Their routes go round the macro through a mouth, as the longest
SRAM nets of the trial show::

    5053.5  net64479   repair buffer in the replica channel to replica 1's A_DIN[6]
    2239.2  net64276   repair buffer in the channel of P2 to window 4's A_DIN[18]
    2210.4  _000529_   window 1's A_DOUT[6] to its capture register in the channel

The half of the channel that the inner macro's logic gave up filled with
other logic that talks to the core, so twice as many nets used the mouths
as in run 7. The worst paths moved to interferer 1, whose replica is the
inner macro of the replica pair, and the mouths became the most crowded
gcells::

    u_cross_rate.g_interferer[1].u_interferer.held_sine_scale[5]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    8.11   15.02   -6.91 (VIOLATED)
    comment: capacity:25 usage:42 congestion:17
    bbox = (2606.4000, 259.2000) - (2617.4400, 266.4000) on Layer -

The second pair of lines is the worst gcell after repair, at the east mouth
of P3. The 20% slew and load margins in the route settings stay, since the
channels are unchanged.

Checks of the comparison
------------------------

``make compare-layouts`` was seen to end with exit status 2 and a line
naming the fault on a copy of run 7's layout folder with each of these
faults:

- an endpoint report row whose status read ``(UNKNOWN)``
- a hold endpoint report with its headers alone
- the clock tree database in place of the global route's
- no ``congestion_repaired.rpt``
- a placement log without its total negative slack line

The same folder without faults gave the table of run 7 above, and run 7
against itself gave equal columns.

Open points
-----------

- The trial stopped at global routing, so neither detailed routing nor
  sign-off was run on it.
- The loss may belong to the placement rather than to the orientation. A
  trial that holds each inner macro's logic out of its channel, or a
  narrower channel, was not run, and the channel height was left alone
  because the trial was not adopted.
- The floorplan check knows only the channel arrangement. On the trial's
  floorplan it fails the five inner macros' orientation and nothing else,
  so it must follow ``inner_macro_faces`` before ``core`` is ever used.
- The guides' length counts gcell centres, not routed metal. A net that
  grazes a mouth by less than one gcell is not counted as passing it, which
  is why the placement count of nets with pins in and out of a channel is
  given beside it.
