Whole sign-off runs
===================

Run 6
-----

This was the first whole ``signoff run`` (``make signoff`` without its rebuild, ``--out build/signoff-full``), on the routed layout of run 6: RTL of ``5f3ca22``, flow of ``33c12bc``, finished and streamed again with the configuration of ``de117a6`` (IR feed points at the chip's TopMetal2 crossings, the unread APB inputs allowed). It took both modes at the slow, typical and fast corners.

Results
~~~~~~~

::

  PASS  design       14 of 14 items passed
  PASS  size         2 of 2 items passed
        note: the design has 97413 of the 200000 cells planned
  PASS  placement    3 of 3 items passed
  PASS  bench        10 of 10 items passed
  PASS  structure    7 of 7 items passed
  PASS  antenna      1 of 1 items passed
  PASS  crossings    8 of 8 items passed
  PASS  coverage     3 of 3 items passed
  PASS  equiv        6 of 6 items passed
  PASS  grid         7 of 7 items passed
  PASS  electrical   19 of 19 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  slack        39 of 39 items passed
  PASS  corners      12 of 12 items passed
  PASS  power        4 of 4 items passed
  PASS  lvs          11 of 11 items passed
  PASS  routing      6 of 6 items passed
  PASS  gatesim      12 of 12 items passed
  PASS  macros       11 of 11 items passed
  PASS  ir           2 of 2 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  clocks       16 of 16 items passed
  PASS  sdc          21 of 21 items passed

The static drop, fed at 208 points a rail, is 1.42 mV (0.12%) on VDD and 1.05 mV (0.09%) on VSS, far inside the 3% that the block shares with the chip's grid. LVS treats the SRAMs as black boxes, as the kit ships them.

Failed
~~~~~~

::

  FAIL  rtl          5 of 6 items passed, 4205 s
        fail registers: 4688 of 15414 registers' next states differ from the
        RTL: u_correlator.g_lane[0].u_lane.accumulator[0], ... and 4683 more

Every differing register is in the correlator lanes: 768 chain, 720 shadow and 640 each of result, product, carry-save sum and carry, and accumulator bits, with 648 more left undecided in the stacker slices. The lanes are the registers behind the clock gates that the clock-tree step copied (69 copies), and the equivalence checker proves the same final netlist equal to the RTL only once such copies are allowed to power up alike (``make equiv``). We take the copied gates as the likely cause, not yet shown. The next step is a layout whose tree builder does not copy clock gates, or, if the check still fails there, a closer look at which lane registers differ. The miss stands in signoff/pending. A closer reading since then finds the cause in how the check names the lane-control copies' elements, not in the copied gates (Sign-off's rtl check on the correlator's lane-control copies).

Not finished
~~~~~~~~~~~~

DRC with the kit's deck and its extra rules, and the mutants, goals and record checks, had not ended when this record was written, so the run gave no verdict. The extra rules run on one core each and had taken over 45 minutes. No result of them is claimed here.

Run 7
-----

The whole ``signoff run`` (``--out build/signoff/raglan_elr``, 8 cores) took
the routed layout of run 7 (RTL of ``5f3ca22``, layout built by
``2b282b8``, with the scan enable tree) in both modes at the slow, typical
and fast corners, DRC with the kit's extra rules included. It ran for 85
minutes, 84 of them in DRC.

::

  PASS  lock         2 of 2 items passed
  PASS  design       14 of 14 items passed
  PASS  size         2 of 2 items passed
  PASS  bench        10 of 10 items passed
  PASS  placement    3 of 3 items passed
  PASS  structure    7 of 7 items passed
  PASS  antenna      1 of 1 items passed
  PASS  grid         7 of 7 items passed
  PASS  crossings    8 of 8 items passed
  PASS  coverage     3 of 3 items passed
  PASS  equiv        6 of 6 items passed
  PASS  macros       11 of 11 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   19 of 19 items passed
  PASS  corners      12 of 12 items passed
  PASS  slack        39 of 39 items passed
  PASS  constrained  19 of 19 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  clocks       16 of 16 items passed
  PASS  sdc          21 of 21 items passed
  PASS  routing      6 of 6 items passed
  PASS  gatesim      12 of 12 items passed
  PASS  power        4 of 4 items passed
  PASS  lvs          11 of 11 items passed
  OPEN  rtl          5 of 6 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        2 of 2 items passed
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for raglan_elr: run once with
        --record, and commit it
  SIGNOFF FAIL raglan_elr (not signed off): 28 passed; failed: record;
  open: rtl; not applicable: frozen, rebuilt, levels, faults

The rtl check fails on the same 4,688 lane registers as in run 6, which
the record of sign-off's rtl check traces to the check's numbering of the lane-control copies.
It stands in signoff/pending as a tool fault, with the equivalence proof
(``make equiv``) in its place. The record check had no row to compare with,
because runs/signoff.csv did not exist yet. A second whole run with
``--record`` wrote that file (below). DRC notes that the kit's SRAMs are
black boxes and that density was not checked, because the layout has no
metal fill.

=======================  ======================  ========
Figure                   Run 7                   Limit
=======================  ======================  ========
Setup slack, slow        +0.833 ns               0
Hold slack, fast         +0.092 ns               0
Clock latency, slow      1.95 ns                 3.0 ns
Clock skew               0.30 ns
Port skew                0.08 ns                 0.30 ns
Clock slew, typical      66 ps                   150 ps
Power, workload          81.5 mW
Static IR drop           1.19 mV (0.10%)         3%
Die                      2,617.44 x 1,644.30 um
Placed cells             125,924
Utilization              71.5%
Wire length              6.76 m
DRC markers              0                       0
Router violations        0                       0
Lines, branches covered  98.4%, 97.5%            90%
Mutants caught           86.7%, 95.0%            85%, 70%
=======================  ======================  ========

Run 7 with --record
~~~~~~~~~~~~~~~~~~~

The second whole run (``signoff run --record``, ``--out
build/signoff/raglan_elr_record``, 8 cores) took the same layout at
``12d1c3c``, which adds the deep-stack run as an extra bench (Mutation and coverage runs).
It ran for 87 minutes, 86 of them in DRC, and wrote the 17 main figures
to runs/signoff.csv::

  PASS  mutants      2 of 2 items passed, 2576 s
  PASS  drc          3 of 3 items passed, 5180 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN raglan_elr (not signed off): 28 passed; open: rtl; not
  applicable: frozen, rebuilt, levels, faults, record

Every other check passed as in the first run, with the same figures. The
mutants caught 27 of 30 and 20 of 20 with the deep-stack run (26 and 19 by
the design's own bench, which is what binds at a release). The record check
compares the next whole run with the file written here.


Closure
-------

The closure layout (run 8) takes the RTL of ``47396bc``, whose lane-control
copies are packed vectors, with the project's own checks of the clock tree,
the port registers, the scan chains and the views. Each attempt started from
a clean checkout, ``make signoff`` with an empty ``build/``, and the flow at
8 threads.

The first attempt (``e673b51``) stopped before sign-off, when the slow timing
view failed its check on ``apb_psel`` (Hand-off views, Closure layout). Sign-off
reads no view, so ``make signoff`` now runs sign-off first and writes the
views after it.

The second attempt (``f14967f``, same layout) ran sign-off with ``--record``.
Every check that finished passed but one::

  FAIL  electrical   13 of 19 items passed, 479 s
        fail fanout/func/slow_1p08V_125C: 1 pins over; worst clock_trunk_tap_nw_buffer/X 9 (at most 8)

The clock-tree step had hung one feed buffer for each SRAM on the tap of its
quarter after the tree builder had finished, and the north-west tap drove
five tree buffers and four SRAM buffers. The run was stopped during DRC and
the mutants; lock, design, size, structure, placement, grid, antenna,
crossings, bench, equiv, coverage, parasitics, slack, corners, constrained,
clocks, exceptions, sdc, macros, power, rtl, lvs, routing, gatesim and ir
had passed.

Two layouts followed, each judged by ``signoff run --only`` on the same
build before a third attempt:

- ``159191e`` hung a full tap's SRAM buffers on the trunk net above it.
  Electrical then failed on one SRAM address pin at the fast corner (0.387
  ns of slew against 0.38 ns), at the end of 0.19 pF of wire that the flow
  read at 0.16 ns. ``6607b6e`` added an ECO stage on the routed database,
  which buffers every SRAM input on a net of over 0.1 pF of wire beside its
  pin (13 nets), and electrical and slack passed. Clocks failed instead::

    fail port_skew/func/slow_1p08V_125C/clk: 0.52752 ns (at most 0.5), g_station[0].u_stacker_slice.stack_data[56]$_DFFE_PP_/CLK at 2.479, mean 1.952; 3 of 745 port registers over

  The four SRAM buffers on the trunk net had loaded it and made the whole
  north-west quarter late.
- The third attempt at ``6607b6e`` asked for ``--record --release`` in one
  run, which sign-off refuses::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The SRAMs of a pair now share one feed buffer on their tap, since their
clock pins face each other across the pair's channel, and a tap over the
fanout limit stops the step.

The fourth attempt took ``89274b9``, whose layout is that of ``7270b60``,
from a clean checkout with an empty ``build/``, at 8 threads::

  make signoff THREADS=8 SIGNOFF_FLAGS=--release SIGNOFF_OUT=build/signoff/raglan_elr.release

Sign-off refuses ``--record`` in a release run, so runs/signoff.csv was
written before it, by ``signoff run --only`` with ``--record`` of the checks
that give the record's figures, on the same layout built in the working
copy at 8 threads (byte for byte the flow of the clean checkout). The
release run then compared its figures with that file and passed. It is both
the closure run and the release run: the release bars are the stricter,
since they count the design's own bench alone for coverage and mutants and
fail any open item. It took 22 minutes::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 14 s
  PASS  bench        10 of 10 items passed, 39 s
  PASS  placement    3 of 3 items passed, 72 s
  PASS  structure    7 of 7 items passed, 73 s
  PASS  grid         7 of 7 items passed, 113 s
  PASS  crossings    8 of 8 items passed, 119 s
  PASS  antenna      1 of 1 items passed, 127 s
  PASS  coverage     3 of 3 items passed, 168 s
  PASS  equiv        6 of 6 items passed, 182 s
  PASS  parasitics   3 of 3 items passed, 244 s
  PASS  electrical   19 of 19 items passed, 244 s
  PASS  slack        39 of 39 items passed, 247 s
  PASS  corners      12 of 12 items passed, 247 s
  PASS  macros       11 of 11 items passed, 250 s
  PASS  constrained  19 of 19 items passed, 410 s
  PASS  clocks       16 of 16 items passed, 411 s
  PASS  exceptions   3 of 3 items passed, 411 s
  PASS  sdc          21 of 21 items passed, 411 s
  PASS  power        4 of 4 items passed, 767 s
  PASS  lvs          11 of 11 items passed, 843 s
  PASS  rtl          7 of 7 items passed, 853 s
  PASS  gatesim      12 of 12 items passed, 953 s
  PASS  routing      6 of 6 items passed, 1040 s
  PASS  drc          3 of 3 items passed, 1163 s
  PASS  ir           2 of 2 items passed, 1202 s
  PASS  mutants      2 of 2 items passed, 1335 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       19 of 19 items passed, 0 s

  SIGNOFF PASS raglan_elr: 30 passed; not applicable: frozen, rebuilt, levels, faults

In a release of over 10,000 cells sign-off runs the kit's DRC deck without
its extra rules, so this run did not run them (0 markers in 590 rules). They
last ran, clean, in the whole run of layout run 7. Density was not checked,
because the block carries no fill. LVS takes the kit's SRAMs as black boxes.
The rtl check rests 103 of its 49,095 compare points, all in the
interferers' and notch products, on its random runs, with 0 differences.

=======================  ======================  ========
Figure                   Closure, run 8          Limit
=======================  ======================  ========
Setup slack, slow        +0.825 ns               0
Hold slack, fast         +0.078 ns               0
Clock latency, slow      1.918 ns                3.0 ns
Clock skew               0.643 ns
Port skew, slow          0.366 ns                0.5 ns
Clock slew, typical      68 ps                   150 ps
Static IR drop           0.091% VDD, 0.084% VSS  3%
Power, workload          81.4 mW
Placed cells             125,876
Utilization              71.7%
Wire length              6.97 m
Coverage, design bench   98.6% lines, 97.7%      90%
                         branches
Mutants, design bench    26 of 30, 18 of 20      26, 14
Die area                 4,303,857 um2           4,290,000 to 4,304,000
=======================  ======================  ========

The mutants that survive the design's bench are 14, 17 and 31, and 28 of
the all-modules draw (a group count bit that only a stack of more than 16
groups sets), and in control logic 98 (the window scaling's negative
saturation, which needs 32 groups) and 111. The extra deep-stack bench
catches 28 and 98 but does not count at a release. The others are shown
from the RTL to be beyond any legal input (Mutation and coverage runs).

A plain whole run followed, for the record and for the DRC deck's extra
rules, which a release run leaves out. It took ``b881c1e``, whose layout is
again that of ``7270b60`` (only records and documents changed), from a
clean checkout with an empty ``build/`` at 8 threads::

  make signoff THREADS=8 SIGNOFF_FLAGS=--record

::

  PASS  mutants      2 of 2 items passed, 1702 s
  PASS  drc          3 of 3 items passed, 3378 s
        note: density was not checked
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS raglan_elr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed as in the release run, with the same setup, hold,
IR and power figures, and the record it wrote equals, byte for byte, the one
that the release run compared with. DRC ran 862 rules, the extra rules
included, with no marker. With the deep-stack bench counted, the mutants are
27 of 30 and 19 of 20 and coverage 98.9% of lines and 98.1% of branches;
the survivors are 14, 17, 31 and 111. The views and the project's own checks
passed after it.
