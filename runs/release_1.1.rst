Release 1.1
===========

Release 1.1 is layout run 10 at commit ``0617eb0`` (layout built
from ``fbba059``, RTL of ``47396bc``, unchanged since release 1.0). It adds
the scan capture mode to the timing, has the flow repair every mode that
sign-off times, corrects the flow's hold reading, and brings the hand-off
notes up to the delivered layout. It was built from a clean checkout with
an empty ``build/`` at 8 threads and judged by sign-off in three modes
(``func``, ``shift`` and ``capture``) at the slow, typical and fast corners.

Changes
-------

- Scan capture is timed (constraints/capture.sdc): both clocks at 40 ns,
  ``scan_mode`` at 1, ``scan_en`` free and timed from its port with the
  tester's 10 ns against both clocks, and the paths between the clocks
  bounded to one period without hold, which the tester's procedure in the
  integration notes (Scan) makes true. The shift file gives the real reason
  for its missing hold between the clocks.
- The flow gives shift and capture a scene at each corner from placement
  on, so that every repair, hold included, sees the three modes
  (flow/setup.tcl). The scan enable tree gets a buffer beside the pin, and
  the pin's net is kept from repairs (flow/scan.tcl). In a session on run
  8's tree database with a capture SDC spoiled to give ``scan_en`` 1.5 ns
  less hold, the hold repair took 15,584 capture-only hold misses to
  +0.065 ns, so it does act on the test modes' scenes; the session was not
  kept. The floorplan stage times func alone, because its pin placer put
  the north pins elsewhere once the test modes were defined.
- The flow's sign-off reading, the clock-tree check and the SRAM-path
  report take sign-off's parasitics (flow/reading.tcl), and the route gate
  asks for the gaps still seen (The flow's timing reading against
  sign-off's, Hold reading of release 1.0).
- New checks: ``make scan-enable``, ``make port-table`` and ``make
  sram-cones``, each seen to fail on bad inputs in its record, and the
  capture SDC view with the Liberty views compared at nine points (Hand-off
  views).
- The design bench runs ``pclk`` at 16.7, 18 and 21.3 ns from a random
  phase, which catches mutant 14 (Mutation and coverage runs).

Commands
--------

::

  make finish THREADS=8
  signoff run signoff/raglan_elr.toml --only design,bench,size,placement,slack,exceptions,sdc,constrained,power,routing,goals,electrical,clocks --record --out build/signoff/record -j 8
  make signoff THREADS=8 SIGNOFF_FLAGS=--release SIGNOFF_OUT=build/signoff/raglan_elr.release

The first two wrote runs/signoff.csv from the layout, because sign-off
refuses ``--record`` in a release run. The file was committed, the checkout
moved to that commit, and ``make signoff`` then found every stage up to
date, ran sign-off under the release bars, wrote the views from the
signed-off database and ran the project's own checks.

Run 9
-----

The first build of this release, layout run 9 (clean checkout of
``d92f212``), passed sign-off under the release bars in three modes
(SIGNOFF PASS, 30 passed, 4 not applicable). The project's floorplan check
then failed on it, in CI and after sign-off::

  FAIL scan enable is 9 buffers deep, over the 5 levels of a tree and 2 port buffers

With capture timed, the repairs had worked on the one net of the
``scan_en`` network that they were allowed to touch, the pin's own, and
stacked four inverters and a hold buffer on it above the four levels of the
tree. The tree now gets a buffer beside the pin from the flow's own step,
and the pin's net is kept from repairs like the tree's nets (``fbba059``).
Run 10 is five buffers deep. Run 9's figures are kept in the tables below
and in the timing-reading record, but run 9 is not delivered.

Verdicts
--------

=========================  ===========================================
Check                      Result
=========================  ===========================================
Sign-off, release bars     SIGNOFF PASS, 30 passed, 4 not applicable;
                           its last check ended after 1,800 s
Slack                      57 of 57 items: three modes at slow,
                           typical and fast, setup, hold, recovery,
                           removal, gating and pulse width
DRC                        0 markers in 590 rules; extra rules and
                           density not run (release of over 10,000
                           cells, no fill)
LVS                        11 of 11; SRAMs as black boxes
Record                     19 of 19 figures within 2% of the record
                           written on the same layout
Project checks             all passed after the views: floorplan,
                           place and final targets (scan enable five
                           buffers deep), clock tree, feed points, scan
                           enable in capture, SRAM cones, port table,
                           scan shift and capture (16 of 16 each),
                           throughput, four-state reset (5 and 5),
                           equivalence, route gate (6 of 6)
CI (``.ci/run``)           clean clone of ``0617eb0``, empty HOME:
                           ``ci: 15 passed, 0 failed`` in 28 minutes,
                           beside the release run
=========================  ===========================================


Figures
-------

Release 1.0 is layout run 8 and release 1.1 layout run 10. Sign-off's
figures come from the release run of each, the insertion delays from
``make check-clock-tree`` and the scan enable figures from ``make
scan-enable``.

===============================  ======================  ======================  ==========
Figure                           Release 1.0             Release 1.1             Limit
===============================  ======================  ======================  ==========
Modes timed                      func, shift             func, shift, capture
Setup slack, worst mode, slow    +0.825 ns               +0.607 ns               0
Hold slack, worst mode, fast     +0.078 ns               +0.110 ns               0
Capture setup / hold             not timed               +25.67 / +0.110 ns      0
Shift setup / hold               +27.16 / +0.078 ns      +26.94 / +0.110 ns      0
``scan_en`` setup / hold         not timed               +25.69 / +0.551 ns      0
Insertion delay, slow / fast     2.070 / 0.990 ns (1)    2.207 / 1.007 ns        3.0 ns
Registers' mean arrival, slow    1.918 ns                1.838 ns
Clock skew                       0.643 ns                0.507 ns
Port skew, slow                  0.366 ns                0.375 ns                0.5 ns
Clock slew, typical              68 ps                   69 ps                   150 ps
Static IR drop, VDD / VSS        0.091% / 0.084%         0.140% / 0.088%         3%
Power, workload                  81.4 mW                 81.2 mW
Placed cells                     125,876                 130,567
Cell area                        2,141,123 um2           2,171,810 um2
Utilization after routing        71.7%                   72.4%
Hold buffers after the tree      606                     1,147
Wire length                      6.97 m                  7.07 m
Timed endpoints                  77,480                  131,909
Exceptions                       20                      29
Logic cells synthesized (2)      97,300                  97,300                  200,000
Update throughput                99,792 cycles           99,792 cycles           105,600
Mutants, design bench            26 of 30, 18 of 20      27 of 30, 18 of 20      26 of 30, 14 of 20
Lines, branches covered          98.6%, 97.7%            98.6%, 97.7%            90%
===============================  ======================  ======================  ==========

(1) On the router's own extraction. Read with sign-off's parasitics, as
the check now does, run 8 gives 2.371 and 1.157 ns (Clock tree, Release
1.1: the check on sign-off's parasitics).

(2) Sign-off's size check counts the synthesized netlist's cells with
buffers and ties aside (logic_cells); its record's synth_cells counts all
of them (100,660 in both releases).

Setup fell by 0.22 ns on the same worst path as before, the ``meas_ready``
input into the record FIFO's entry gates against its 3.0 ns budget, and
hold rose by 32 ps. The repairs see the scan modes from placement on and
put in 541 more hold buffers after the tree; which mode asked for each was
not traced. The layout took 4,691 more cells and 1.4% more cell area.


What is open
------------

- Density rules were not run, since the block has no fill. The release
  run left out the DRC deck's extra rules, as sign-off does for a release
  of over 10,000 cells, and they were not run on run 10. They last ran on
  release 1.0's layout, without a marker.
- Mutants 17, 31 and 111 survive the design's bench and are shown from the
  RTL to be beyond any legal input; 28 and 98 need stacks that only the
  deep-stack bench reaches, which does not count at a release (Mutation
  and coverage runs). Sign-off's bench runs each new clock ratio from one
  starting phase (seed 1).
- The capture constraints hold only under the tester's procedure, in which
  the two clocks never pulse together. Nothing in the block enforces it.
- The corrected timing reading was seen 48 ps above sign-off's setup on
  run 10, for a cause not traced. The setup gate asks for that margin.
- The timing views hold the mission mode alone. Shift and capture are
  timed flat from the netlist, the SPEF and each mode's SDC view, and the
  SDC views' reference registers are those of the slow corner.
- The SRAM cone estimate is structural. No pattern generator was run on
  the block.
- The abstract was not tried in a chip router.

