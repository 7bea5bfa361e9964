Release 1.5.1
=============

Release 1.5.1 lays release 1.5's RTL out again with the clock network held
to its transition limit, 0.23 ns at the slow corner in every mode
(Raglan-ELR plan, Timing budget). The outline, the macros and every pin
are release 1.5's. The delivered layout is run 27, built from the layout
inputs of ``b585e67``.

Causes and fixes
----------------

Four clock tree pins of run 26 (release 1.5) were over 0.23 ns at the
slow corner in ``func``, ``shift`` and ``capture``, read on sign-off's
parasitics by ``make release-figures`` on that layout:

.. list-table::
   :header-rows: 1

   * - pin
     - slew (ns)
     - cause
   * - ``clkbuf_7_5__f_clock_trunk_tap_sw/A``
     - 0.390
     - its driver, an ``sg13g2_buf_2`` in the P2 channel, reaches it above
       the channel over 845 um of routed wire round the channel's mouth
   * - ``clkbuf_6_0_0_clock_trunk_tap_sw/X``
     - 0.383
     - that driver's own output
   * - ``clkbuf_2_0_0__000762_/A``
     - 0.239
     - a gated tree's ``sg13g2_buf_8`` in the P0 channel drives loads
       outside it over 1,522 um
   * - ``clkbuf_1_0__f_clock_trunk_tap_sw/A``
     - 0.237
     - the south-west tap's net, 2,098 um, reaches this buffer inside the
       P2 channel from outside

The tree builder sizes its buffers on wires as the crow flies, so a net
that must leave or enter a pair's channel through a mouth reads far more
slew on its route. The flow's mouth buffers took only nets that entered a
channel from outside, and skipped the taps' own nets. Two project
figures hid the misses: the release figures held only the pins that Liberty
marks as clock inputs to the clock limit, and the tree buffers' pins to
the data limit of 1.0 ns; and the flow's ECO and
recovery reports listed the four pins, but no gate read those reports.

The fixes:

- ``b585e67``: every tree net, the taps' included, that reaches loads
  across a channel's wall, into it or out of it, by more than 250 um gives
  them to an ``sg13g2_buf_16`` at the mouth on their shorter way, and only
  mouths that end inside the core are offered. After global routing, and
  again on sign-off's parasitics in the ECO and recovery stages, each
  clock net with a pin over 0.20 ns has its driver widened a size at a
  time up to ``sg13g2_buf_16``; a net that stays over is listed in the
  stage's log.
- ``46f6d53``: the release figures take a pin as a clock pin when a clock
  reaches it (the pin's clocks), which holds every clock network pin to
  0.23 ns. On run 26 they now fail with 24 lines, the four pins in each
  mode and reading (``make release-figures`` with ``FIGURES_DEF`` on that
  layout). The table's bad cases add a clock pin over its limit.
- ``75ea33b``: CI runs the release figures on its final layout.

Layout
------

Run 27 was built at 8 threads in the working build, about 12 minutes from
synthesis to GDS. Its cell tree placed 26 mouth buffers (run 26: 15),
among them those for the four nets above, and global routing widened one
driver, ``clkbuf_6_0_0_clock_trunk_tap_sw``, from ``sg13g2_buf_2`` to
``sg13g2_buf_4`` at 0.244 ns. The ECO and recovery stages widened none and
listed one net over the aim, the south-west tap's, at 0.205 ns, which its
``sg13g2_buf_16`` already drives. The flow's final reading gave setup
+0.172 ns and hold +0.045 ns, and the route gate passed 6 of 6.

On run 27 ``make release-figures`` reads, at the slow corner in each of
the three modes, with case analysis and without it:

- worst clock network pin 0.210 ns at ``clkbuf_0_pclk/A``, under 0.23 ns;
- worst data pin 0.873 ns at ``_094311_/A``, under 1.0 ns;
- 0 failures.

The worst clock network pin at the fast corner is 0.135 ns. Sign-off's
``--only slack,electrical,clocks`` on the same layout passed, with setup
+0.316 ns and hold +0.039 ns.

Before and after
----------------

Release 1.5's figures are its release run's and ``make release-figures``
on its layout, read with the corrected clock pins. Release 1.5.1's are run
27's record run, ``make release-figures`` and ``make check-clock-tree``
on its layout.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.5.1
   * - worst clock network pin slew, slow corner
     - 0.390 ns
     - 0.210 ns
   * - clock network pins over 0.23 ns, each mode
     - 4
     - 0
   * - worst data slew, slow corner
     - 0.874 ns
     - 0.873 ns
   * - setup, slow corner
     - +0.352 ns
     - +0.316 ns
   * - hold, fast corner
     - +0.046 ns
     - +0.039 ns
   * - recovery of the core reset, slow corner (sign-off)
     - +1.393 ns
     - +1.247 ns
   * - removal of the core reset, fast corner
     - +1.269 ns
     - +1.278 ns
   * - removal of the APB reset, fast corner
     - +0.242 ns
     - +0.238 ns
   * - port registers against the mean, ``clk``, slow corner
     - 0.184 ns
     - 0.235 ns
   * - insertion delay, slow and fast corner
     - 2.653 ns, 1.120 ns
     - 2.569 ns, 1.118 ns
   * - power on the workload
     - 55.202 mW
     - 55.475 mW
   * - cell area
     - 1,982,020 um2
     - 1,984,547 um2
   * - IR drop, VDD and VSS
     - 0.088%, 0.078%
     - 0.084%, 0.084%
   * - cells placed without fill
     - 115,324
     - 114,897

The setup path of run 27 runs from the cross-rate stage's
``clean_sample[17]`` into station 3's stack data; setup moved by 0.036 ns,
which was not traced further.

The release run
---------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran in a clean clone of
``0480ff6`` beside the lock, in 170 minutes from synthesis on, beside
another sign-off run on the working build. Its final DEF equals the
working build's of run 27 byte for byte. Sign-off's lines::

  PASS  electrical   28 of 28 items passed, 1009 s
  PASS  slack        57 of 57 items passed, 1020 s
  PASS  clocks       24 of 24 items passed, 2697 s
  PASS  mutants      2 of 2 items passed, 3792 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS raglan_elr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal the record run's: setup +0.316 ns, hold +0.039 ns,
55.475 mW, 1,984,547 um2, throughput 99,792. The mutants check caught 27
of 30 and 18 of 20 by the design's bench; coverage reached 98.6% of lines
and 97.6% of branches. Sign-off's rtl check passed with 578 of 49,143
compare points on random cycles (release 1.5: 104), most of them timebase
positions. Every project check of the same make passed: the views and
their checks (flat against model within 5.8 ps at the slow corner and
5.3 ps at the fast one), the floorplan (front-end registers within
46.1 um), clock tree (insertion 2.569 ns, SRAMs 0.768 to 0.840 ns before
the mean), feed points, scan enable (setup +24.986 ns, hold +0.552 ns),
SRAM cones (0.55% of sites untested), bypass (11 of 11, its five bad cases
failing), port table (258 ports, no negative slack), test windows (1,000
port lines within the procedure), scan shift and capture (16 of 16 each),
throughput, four-state reset, equivalence (both steps EQUIVALENT, exit 0),
route gate (6 of 6), release figures (0 failures), power and area, worst
paths (57 checks, none failed) and SPEF totals (+3.2% capacitance).

The DRC deck's extra rules, which a release of this size leaves out, ran
on run 27 in the working build (``signoff run --only drc,lvs``): 862 rules,
and LVS, both passed. CI's own targets ran on run 27 in the working build
and passed: the early run, the route gate's bad cases, ``make
reset-start`` (16 of 16), and the correlator lane's test with its mutant.

What failed or went unchecked
-----------------------------

- Sign-off's electrical check passed on run 26 with the four clock tree
  pins over the SDC's clock limit, so it does not stand in for the
  project's release figures on the clock network.
- The mouth buffers and the widened drivers are placed by location and
  judged on the stage's parasitics; the south-west tap's net keeps
  0.205 ns at the ECO stage, under the limit but over the flow's aim of
  0.20 ns, since its driver is the largest buffer.
- The model ends no open window of a station at a commit, while the block
  does and the plan says so; no run of the bench commits a station while
  one of its windows is open at a boundary.
- The model places an update's start from its record's arrival less a
  fixed span, with a delay of 38 cycles read from the RTL, and where a
  ``LOOP_QOFF`` write may have met that start it accepts either value.
- The interferer part of ``in_flight`` runs most of its commits on a
  stopped timebase (``XR_GRI`` 0), outside the interferer's setting limits.
- The design's twelve runs take over the 40 s that sign-off suggests.
- Mutants 30, 32 and 33 of the whole draw and 95 and 107 of the control
  draw survive.
- The APB reset keeps its own synchronizer's tree, and its removal at the
  fast corner is +0.237 ns at sign-off (N3).
- Density is not checked, LVS takes the SRAMs as black boxes, and the
  deep-stack bench run is not repeated on the netlists.
