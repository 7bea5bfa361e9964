Sign-off of the first layouts
=============================

The first layout met timing in the flow's own reports, so the layout, timing
and logic checks of sign-off were run on it and on each repair that
followed. Each row below is a full run from the netlist to the GDS. Bench,
gate simulation, power and drop, DRC and LVS were not part of these runs.

===  ===========  =========  ========================  ==========  ==========
Run  Flow         RTL        Change                    Setup (ns)  Hold (ns)
===  ===========  =========  ========================  ==========  ==========
1    ``05fb890``  de65f12    first layout              +0.291      +0.014
2    ``5f1355e``  ee46beb    port buffers              +0.015      +0.041
3    ``6266afb``  ee46beb    leaf span, repair margin  +0.090      +0.050
4    (in 5)       ee46beb    tap fanout, late repair   -0.304      +0.043
5    ``33c12bc``  ee46beb    aim at sign-off, routed   +0.590      +0.098
                             repair
6    ``33c12bc``  5f3ca22    the RTL of 5f3ca22        +0.250      +0.046
7    ``2b282b8``  5f3ca22    scan enable tree          +0.833      +0.092
===  ===========  =========  ========================  ==========  ==========

Setup is read at the slow corner and hold at the fast corner, in both modes,
on sign-off's own extraction.

Port buffers
------------

Run 1 failed only ``electrical``::

  fail port_buffers: 133 ports meet logic with no buffer or pad between:
  apb_paddr[10], apb_paddr[11], apb_paddr[12], apb_paddr[13], apb_paddr[14]
  and 128 more

Placement now puts a buffer on every port after the chains are stitched,
so that the scan outputs get theirs too.

Slew on routes out of a pair's channel
--------------------------------------

Run 2 passed the port check but broke two limits::

  fail slew/func/slow_1p08V_125C: 2 pins over; worst rebuffer10331/A 2.696 ns
  (at most 2.507), _098864_/Y 2.689 ns (at most 2.507)
  fail slew/func/typ_1p20V_25C: 162.69 ps (at most 150),
  u_cross_rate.g_interferer[0].u_interferer.phase[2]$_DFFE_PP0P_/CLK;
  3 of 15406 pins over

The data net runs from a gate in the channel of the pair P1 to a buffer
330 um below it. Over the SRAMs only Metal5 is free and it runs east to
west, so the route leaves the channel by its mouth and is 1.3 mm long, where
its global route had been far shorter. The clock leaf had the same cause: its
cluster held registers on both sides of the inner window of P0. Leaf
clusters are now held to 80 um, under a macro's height, and repairs on
global routes keep a fifth of the slew and load limits in hand.

Run 3 left a load of 344.8 fF on a setup-repair buffer (limit 300) and a
fanout of 9 on the north-west tap of the trunk (limit 8). The flow now
repairs limits again after the timing repairs and states the library's
fanout limit for the tree builder, which then bounds the taps too.

Timing against sign-off's reading
---------------------------------

Run 4 met timing in the flow by 0.16 ns and missed it at sign-off::

  fail setup/func/slow_1p08V_125C: -0.30446 ns (at least 0),
  u_correlator.read_delay[1][1]$_DFF_PP0_/Q to
  u_correlator.window_word[22]$_DFF_P_/D; 22 of 31742 endpoints miss,
  by 1.433 ns in all

Sign-off takes its slow corner with 1.12 times the extracted capacitance,
and couples neighbouring wires, so it read 0.30 to 0.45 ns worse than the
flow's extraction. Every stage now aims at sign-off's reading, and a repair
on extracted wires follows detailed routing and cures the long routes out
of the channels. The flow's own slack then reads about 0.85 ns below
sign-off's (-0.26 ns in the flow, +0.59 ns at sign-off in run 5), and the
area grows from 68% to 72% of the core.

Run 5 passed every check that was run: placement, structure, crossings,
grid, macros, antenna, routing, parasitics, corners, slack, clocks,
electrical, sdc, constrained and exceptions.

Run 6 took the same flow over the RTL of ``5f3ca22``. Its parasitics,
corners, slack, clocks, electrical and routing checks pass; the others were
not run on it.

======================  =========  =========  ==========
Figure                  Run 5      Run 6      Limit
======================  =========  =========  ==========
Setup slack             +0.590 ns  +0.250 ns  0
Hold slack              +0.098 ns  +0.046 ns  0
Clock latency                      1.98 ns    3.0 ns
Clock skew                         0.38 ns
Port skew                          0.16 ns    0.30 ns
Clock slew, typical                83 ps      150 ps
Router violations       0          0          0
Core utilization        72%        72%
======================  =========  =========  ==========

In run 6 the flow read -0.68 ns where sign-off read +0.25 ns. Its worst
paths at placement, under ideal clocks, are the SRAM reads into their
capture registers (``u_cross_rate.g_interferer[1].u_interferer.replica_read_data``,
``u_correlator.kernel_capture``), which the tree mends by clocking the SRAMs
about 1.5 ns before the registers beside them.

Scan enable tree
----------------

In run 6 ``scan_en`` reached its test enables (15,621 after placement and
15,691 with the clock gates' copies) through buffers that repair had put in
by load, in a chain. The floorplan check now follows
``scan_en`` from its pin to every test enable and failed on that placement::

  FAIL scan enable is 28 buffers deep, over the 5 levels of a tree and 2 port buffers

Placement now builds the tree itself, right after the chains are stitched.
The test enables are split by location into clusters of at most 8, each
driven by a buffer at its centre, and the buffers are clustered again up to
the pin. The tree's nets are kept from repair. The clock-tree step copies
some clock gates, whose test enables join the same tree, so it takes the
tree out before the copies and builds it again after them. The check passes
on the placed and the final layout of run 7::

  scan enable: 15691 of 15691 test enables, 4 buffers deep
  check_floorplan: final targets met in build/flow/5_final.def

``scan_en`` is constant in both modes, so the tree is not timed. The repairs
no longer spend cells on the chain, and the flow's own reading of the
routed layout moved from -0.68 ns to -0.13 ns. Sign-off's figures are from
the whole run of run 7 (Whole sign-off runs).

=====================  =========  =========  ==========
Figure                 Run 6      Run 7      Limit
=====================  =========  =========  ==========
Scan enable depth      28         4          7
Setup slack            +0.250 ns  +0.833 ns  0
Hold slack             +0.046 ns  +0.092 ns  0
Clock latency          1.98 ns    1.95 ns    3.0 ns
Clock skew             0.38 ns    0.30 ns
Port skew              0.16 ns    0.08 ns    0.30 ns
Clock slew, typical    83 ps      66 ps      150 ps
Placed cells           126,995    125,924
Core utilization       72%        72%
Flow's setup reading   -0.68 ns   -0.13 ns
=====================  =========  =========  ==========

The flow's worst path in run 7 runs from the cross-rate canceller's clean
samples (``u_cross_rate.clean_sample``) to the stacker of station 6, across
the core, with 1.2 ns of long-wire buffers. A repair round on the routed
database (the eco stage) found no step worth its area there and left the
slack at -0.14 ns, so the layout is taken from detailed routing as before.

