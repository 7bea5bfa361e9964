Release 1.4
===========

Release 1.4 is a new full layout of the block in the frozen outline, at the
same clock, modes and limits. The SRAM test bypass of release 1.3 is in the
RTL, and the layout answers three weaknesses of the delivered layout that
release 1.2's frozen flow could not: the reset's release (K2), the missing
transition limit (K3), and the tie-net buffers and ungated registers (L3).
The delivered layout is run 17, built from ``2a3d860``.

Causes and fixes
----------------

K2. The core reset left its synchronizer at the north-east clock tap on one
net that reached every reset pin of the core, and repair built it into a
string of 36 buffers to the north-west corner; recovery there was the
worst setup path at +0.312 ns. We gave each floorplan region a release
register (``elr_reset_release``, ten of them), which clears with the
synchronizer and sets one edge later, so every region leaves reset on the
same edge. The flow fixes the synchronizer at the core's centre, feeds the
release registers through a tree of their own, places each release
register at the centre of its loads and builds each region's tree with
fanout 8 or less and dont_touch nets. Removal at the fast corner is the
tree's own delay less the skew, and a compact tree gave only 0.52 ns on the
first trial, so each tree starts with a row of delay cells (design review
N1): three in runs 15 and 16, four from run 17, after run 16 read 0.925 ns.

K3. Nothing bounded a data transition, so the power recovery left pins up
to 2.257 ns. constraints/transitions.sdc sets 1.0 ns on data and 0.23 ns on
the clock network, and the three mode constraints read it, so every repair
of every scene holds it. ``scan_mode`` and ``scan_en`` are constant in their
modes, where the timer sees no transition and repair never buffers them, so
the flow builds their trees by location and each stage reads their slews
with the constants lifted.

L3. One tie cell drove 9,198 pins at the floorplan, and repair hung 1,785
buffers on the tie nets. The flow cuts the tied pins into groups of at most
8 within 200 um after the first placement, each with a tie cell at its
centre, and the tie nets are dont_touch. Synthesis keeps every register
under its name and leaves a register's enable as a multiplexer, so 2,949
registers stood outside every gate; the RTL now gates every group of 8 or
more registers with an enable through ``elr_clock_gate`` (``2ead7ef``).

Runs
----

Runs 15 and 16 were read with ``signoff run --only`` of the timing,
electrical, clocks and power checks. Run 15 met every target that it read
(setup +0.398 ns, hold +0.009 ns, 53.601 mW), but a repair buffer of the
routed repair sat in front of the loop unit's reset inverter, a net that
the tree builder had left as it was. Run 16 held every net behind an
inverter too and failed sign-off's electrical check::

  fail slew/func/slow_1p08V_125C: 2 pins over; worst clkbuf_0__000659__tap_nw/A 1.121 ns (at most 1),
       g_station[1].u_stacker_slice.u_window_gate.u_cell_tap_nw/GCLK 1.113 ns (at most 1)

The copy of station 1's window gate served registers in the P0 channel and
in the core below the inner macro, and its wire ran round the macro
(design review N2). Run 16 also read removal +0.925 ns and hold +0.002 ns
at a scan input's first register. Run 17 puts a gate's channel and core
registers on copies of their own, adds the fourth delay cell and keeps
0.05 ns of hold in the routed repair.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - setup, sign-off (ns)
     - hold, sign-off (ns)
     - power (mW)
     - failed
   * - 15
     - ``f260f53``
     - +0.398
     - +0.009
     - 53.601
     - none read; a repair buffer in a reset tree
   * - 16
     - ``75c874c``
     - +0.326
     - +0.002
     - 54.107
     - electrical (2 pins); removal 0.925 ns
   * - 17
     - ``2a3d860``
     - +0.323
     - +0.048
     - 54.091
     - none (record run)

Before and after
----------------

Release 1.3.1's figures are its release run's and ``make power-area`` on
its layout; the slews, ties and the flow-read recovery come from
``make release-figures`` on its final DEF. Release 1.4's are run 17's
record run and ``make release-figures`` on its layout.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3.1
     - release 1.4
   * - recovery of the core reset, slow corner
     - +0.312 ns (worst setup path)
     - +1.282 ns
   * - removal of the core reset, fast corner
     - +0.336 ns
     - +1.216 ns
   * - reset paths among the 20 worst setup paths
     - 13 (reset pins)
     - 5 (into the loop unit's gate enables), no reset pin
   * - worst data slew, slow corner
     - 2.257 ns, 51 pins over 1.5 ns
     - 0.905 ns, none over 1.0 ns
   * - worst clock pin slew, slow corner
     - 0.144 ns
     - 0.212 ns (limit 0.23 ns)
   * - ``scan_mode`` tree, slow corner
     - 2.543 ns
     - 0.275 ns (flow's final reading)
   * - tie cells, buffers on tie nets
     - 1,980, 1,785
     - 1,457, 0
   * - registers behind a clock gate
     - 12,465 of 15,414 (80.9%)
     - 14,881 of 15,424 (96.5%)
   * - register power on the workload
     - 33.261 mW
     - 20.817 mW
   * - clock network power
     - 18.369 mW
     - 13.428 mW
   * - power on the workload
     - 71.094 mW
     - 54.091 mW
   * - cell area
     - 1,956,807 um2
     - 1,986,699 um2
   * - setup, slow corner
     - +0.312 ns
     - +0.323 ns
   * - hold, fast corner
     - +0.030 ns
     - +0.048 ns

Cell area grew by 29,900 um2: the reset, ``scan_mode`` and ``scan_en``
trees, the delay rows and the 1,683 fanout and slew buffers that the
transition limit asks for (719 before) outweigh the 12,140 um2 of tie-net
buffers that went. The placed cells went from 118,217 to 115,383.

The release run
---------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran in a clean clone of
``4fbda8f`` beside the lock, in 56 minutes. Its build had started at
``2a3d860``, which differs only in runs/signoff.csv, documents and project
checks, and no layout stage redid; its final DEF equals the working build's
byte for byte. Sign-off's lines::

  PASS  mutants      2 of 2 items passed, 1334 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS raglan_elr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal the record run's: setup +0.323 ns, hold +0.048 ns,
54.091 mW, 1,986,699 um2, throughput 99,792. Every project check of the
same make passed: the views and their checks, the floorplan, clock tree,
feed point, scan enable, SRAM cone, bypass (11 of 11, its five bad cases
failing), port table, test window, scan shift and capture (16 of 16 each),
throughput, four-state reset, equivalence (both steps EQUIVALENT, exit 0),
route gate (6 of 6), release figures (0 failures, the five listed reset
paths open), power and area, worst paths (57 checks, none failed) and SPEF
totals (+3.2% capacitance).

What failed or went unchecked
-----------------------------

- The goal of no reset path among the 20 worst setup paths is missed: the
  loop unit's state gates are open while their registers' reset is low, so
  their enables read the reset behind its delay row, and five of the 20
  worst setup paths run from ``u_release_loop_unit`` into them (N4,
  signoff/pending). The release figures first counted reset pins alone and
  passed; they count a path's start too from ``50865d4``.
- The APB reset keeps its own synchronizer's tree, and its removal at the
  fast corner is +0.333 ns (N3).
- The bypass test's map assumed the ECO's multiplexers, with ``A_DOUT`` on
  ``A0``, and failed on the synthesized bypass in the record run's checks;
  from ``71fa213`` it follows the bit through up to two gates, and passes
  on run 17 (608 capture registers, 19,456 bits over 32 patterns) with its
  five bad cases failing. The record run's make stopped its project checks
  at that failure; from ``4fbda8f`` make signoff runs every check whatever
  fails, and the release run passed them all.
- Density is not checked, LVS takes the SRAMs as black boxes, and the
  deep-stack bench run is not repeated on the netlists.
