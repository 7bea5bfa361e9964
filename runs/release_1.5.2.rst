Release 1.5.2
=============

Release 1.5.2 mends the stacker slice's commit guard and lays the block out
again. The outline, the macros, the ports and their edges are release
1.5.1's; the pin placer placed the pins anew along their edges. The
delivered layout is run 29, built from the layout inputs of ``175e1ee``.

The mend
--------

A station's commit waits while its update is pending or running, and takes
effect at the first boundary after its record is written (Raglan-ELR plan,
Settings and commits). The slice's guard read the registered state. In the
cycle that prepares a boundary's sample, the prepare step may also close
the last window of a stack's last group and complete the stack; the state
still read stacking there, so a waiting commit was taken with priority over
the prepare step. ``COMMIT`` cleared at once, the station never turned
pending, and the completed stack's record never left. The cycle is reached
when pulse 7's window takes its last sample in the step before a boundary,
as at GRI 2,048 and spacing 256, or when a short group's last window closes
in a boundary's step.

- ``dba2817``: the guard reads the state that the cycle settles
  (``settled``, pending once the prepare step completes the stack), so the
  station turns pending and the commit waits for the record. The slice's
  commit guard is the only one that reads a station state; the
  interferer's guard reads none.
- ``7c20b0e``: the design's bench gains test ``commit_wait``, which the
  run ``in_flight`` takes last, after a core reset. At GRI 2,048 and spacing
  256, station 0 (depth 1) and station 1 (depth 2) are committed again with
  new codes at T = 1,000 of a stack's last group. Ten samples after the
  boundary that completes the stack, ``COMMIT`` must still hold the request;
  each stack's record must come with its sequence number and skip count
  (station 0: 0, 1, 0 and skips 0, 1, 0; station 1: 0, 0 and skips 0, 0),
  and the commit must be taken at the first boundary after the record. On
  the slice of ``098ff8b`` the run fails with 10 errors: ``COMMIT`` reads
  0x000 after both stacks, two records never come, and the records that do
  come differ. On ``dba2817`` it passes. The model took a pending station's
  commit wherever polling placed it; it now waits for the record of the
  completed stack and skips a boundary that came before a fresh record.

Update throughput is unchanged: 6,237 cycles between the records of a
burst at 16 lanes (99,792), on the RTL and on the final netlist.

Layout
------

Run 28 was built from ``dba2817`` at 8 threads in the working build. The
flow's final reading gave setup +0.128 ns and hold +0.050 ns, but ``make
release-figures`` failed: ``clock_entry_4_buffer/A`` read 0.645 ns at the
slow corner in every mode, over the clock limit of 0.23 ns. Two leaf nets of
the north-west tap, ``clknet_leaf_1_clock_trunk_tap_nw`` and
``clknet_leaf_7_clock_trunk_tap_nw``, fed mouth buffers at the west mouth
of the P0 channel. Their way there runs up the 80 um gap between the
interferer pair and P0, whose upright capacity is overfull at global route
in every run; global routing sent them east round the pair and over the top
of the die instead, 3,123 and 2,534 um of wire, 0.647 and 0.428 ns on
sign-off's parasitics in the ECO stage, with their drivers already
``sg13g2_buf_16``. One took the detour at the first global route; the
other was routed again after a load of it was resized.

- ``05a36da``, ``175e1ee``: before global and detailed routing, and before
  the ECO and recovery stages route again, every clock net is bound in
  length to twice the half perimeter of its pins and at least 400 um over
  it. The routers take bound nets first and make them give way last.

Run 29 was built from ``175e1ee`` at 8 threads in the working build, about
14 minutes from synthesis to GDS. It bound 4,472 clock nets. No clock net
was over the flow's aim of 0.20 ns at global route; the ECO and recovery
stages list two gated nets over the aim and under the limit, driven by
``sg13g2_slgcp_1`` clock gates, at 0.206 and 0.216 ns. The flow's final
reading gave setup +0.159 ns and hold +0.048 ns, and the route gate passed
6 of 6. ``make release-figures`` reads, at the slow corner in each of the
three modes, with case analysis and without it:

- worst clock network pin 0.215 ns at ``clkbuf_0__000814_/A``, under
  0.23 ns;
- worst data pin 0.858 ns at ``u_regfile.response_data[26]$_DFF_P_/SCD``,
  under 1.0 ns;
- core reset recovery +1.252 ns, removal at the fast corner +1.333 ns, no
  reset path among the 20 worst setup paths;
- 0 failures.

Against release 1.5.1, 224 of the 257 signal pins moved along their edges,
by up to 117 um, and none changed edge; integration takes them from the
abstract.

Before and after
----------------

Release 1.5.1's figures are its release run's. Release 1.5.2's are run 29's
record run (``signoff run --record --only`` of 25 checks, runs/signoff.csv
at ``5682636``) and ``make release-figures`` on its layout.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5.1
     - release 1.5.2
   * - setup, slow corner
     - +0.316 ns
     - +0.343 ns
   * - hold, fast corner
     - +0.039 ns
     - +0.009 ns
   * - worst clock network pin slew, slow corner
     - 0.210 ns
     - 0.215 ns
   * - worst data slew, slow corner
     - 0.873 ns
     - 0.858 ns
   * - recovery of the core reset, slow corner (sign-off)
     - +1.247 ns
     - +1.257 ns
   * - removal of the APB reset, fast corner (sign-off)
     - +0.237 ns
     - +0.329 ns
   * - port registers against the mean, ``clk``, slow corner
     - 0.235 ns
     - 0.207 ns
   * - power on the workload
     - 55.475 mW
     - 54.517 mW
   * - cell area
     - 1,984,547 um2
     - 1,966,606 um2
   * - IR drop, VDD and VSS
     - 0.084%, 0.084%
     - 0.091%, 0.076%
   * - cells placed without fill
     - 114,897
     - 114,100
   * - synthesized cells
     - 98,573
     - 97,966

The worst hold path of run 29 runs from the port ``scan_in[3]`` into the
scan input of ``g_station[0].u_stacker_slice.stack_data[21]``, at +0.009 ns
in every mode at the fast corner. The route gate allowed the flow's
reading 0.039 ns over sign-off's, and sign-off read 0.039 ns under it.

The release run
---------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran in a clean clone of
``5682636`` beside the lock, in 174 minutes from synthesis on, beside the DRC run
below on the working build. Its final DEF equals the working build's of run 29 byte
for byte. Sign-off's lines::

  PASS  electrical   28 of 28 items passed, 1155 s
  PASS  slack        57 of 57 items passed, 1169 s
  PASS  clocks       24 of 24 items passed, 2819 s
  PASS  mutants      2 of 2 items passed, 3753 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS raglan_elr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal the record run's: setup +0.343 ns, hold +0.009 ns,
54.517 mW, 1,966,606 um2, throughput 99,792. The design's runs took 107 s
there. The mutants check caught 27 of 30 and 18 of 20 by the design's
bench; coverage reached 98.6% of lines and 97.6% of branches. Sign-off's
rtl check passed with 566 of 49,143 compare points on random cycles.
Every project check of the same make passed: the views and their checks
(flat against model within 6.1 ps at the slow corner and 6.8 ps at the fast
one), the floorplan (front-end registers within 46.5 um), clock tree
(insertion 2.226 ns, SRAMs 0.752 to 0.827 ns before the mean), feed points,
scan enable (setup +25.207 ns, hold +0.583 ns), SRAM cones (0.61% of sites
untested), bypass (11 of 11, its five bad cases failing), port table (258
ports, no negative slack), test windows (1,000 port lines within the
procedure), scan shift and capture (16 of 16 each), throughput (99,792 on
the RTL and the final netlist), four-state reset, equivalence (both steps
EQUIVALENT, exit 0), route gate (6 of 6), release figures (0 failures),
power and area, worst paths (57 checks, none failed) and SPEF totals
(+3.2% capacitance).

The DRC deck's extra rules, which a release of this size leaves out, ran
on run 29 in the working build (``signoff run --only drc,lvs``): 862 rules,
and LVS, both passed. CI's own targets ran on run 29 in the working build
and passed: the early run, the route gate's bad cases, the release figures'
bad cases, ``make reset-start`` (16 of 16), and the correlator lane's test
with its mutant.

What failed or went unchecked
-----------------------------

- Run 28 failed the clock network's transition limit, as above, and was not
  delivered.
- Hold at the fast corner is +0.009 ns, within the limit and thin.
- Sign-off's rtl check leaves 566 of 49,143 compare points on random
  cycles, most of them timebase positions and rates; ``make equiv`` proves
  both steps EQUIVALENT.
- The two gated clock nets at 0.206 and 0.216 ns are over the flow's aim,
  since a clock gate's output is not widened.
- The model ends no open window of a station at a commit, while the block
  does and the plan says so; no run of the bench commits a station while
  one of its windows is open at a boundary.
- The model places an update's start from its record's arrival less a
  fixed span, with a delay of 38 cycles read from the RTL, and where a
  ``LOOP_QOFF`` write may have met that start it accepts either value.
- The interferer part of ``in_flight`` runs most of its commits on a
  stopped timebase (``XR_GRI`` 0), outside the interferer's setting limits.
- The design's twelve runs took 95 s together in the record run (release
  1.5.1: about 52 s), over the 40 s that sign-off suggests; ``in_flight``
  alone takes about 28 s.
- Mutants 30, 32 and 33 of the whole draw and 95 and 107 of the control
  draw survive the design's bench; 95 is caught by the deep-stack run,
  which does not count at a release.
- The APB reset keeps its own synchronizer's tree (N3).
- Density is not checked, LVS takes the SRAMs as black boxes, and the
  deep-stack bench run is not repeated on the netlists.
