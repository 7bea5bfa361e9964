Release 1.5
===========

Release 1.5 mends four defects of release 1.4's RTL and one check of the
flow, and lays the block out anew in the frozen outline, at the same clock,
modes and limits. Its reset and clock distribution gained what the new
layouts showed they lacked. The delivered layout is run 26, built from
the layout inputs of ``2a829e5``.

Causes and fixes
----------------

Short groups. At ``GRI = 8 * SPACING`` and a rate above 1 a station's
256-sample windows run back to back and fall behind its timebase, so a
group may open only seven windows before the next boundary. The stacker
slice counted a group only when the window opened as pulse 7 closed, so
such a group was never counted and the stack ran on: at SPACING 257, GRI
2,056, DEPTH 3 and step 1.0248 the records held 24, 31 and 24 windows. The
window still open at a boundary is now the group's last, and one that
closes in the boundary's own step ends its group (``4c2152a``). The model
counts groups by the same rule, and the plan says that such a group counts.

LOOP_QOFF during an update. The loop unit compared each result's offset
with ``48 + LOOP_QOFF`` as the register stood, so a write that moved the
offset to one already passed left the previous update's in-phase value in
the record, from another station or an older stack. An update now takes
``LOOP_QOFF`` in the cycle that it starts (``638141f``). The model places
each update's start from its record's arrival and uses the value that
stood then, and the interface says so.

Commits under an open interferer window. The interferer's commit loaded
its window registers as if no window were open, and in the cycle that
prepares the next sample it also replaced that sample's step, so a commit
met by the eighth window of a group dropped its last 251 samples and moved
every later window of the group. An open window now runs to its end
through a commit unless the commit disables the interferer, and pulse 0 of
a start of 0 opens after it (``f15ece0``). The model no longer keeps a
window of an interferer that a commit disables, and the plan says what a
commit does to an open window.

Shadow words in reset. The clock gates of the station and interferer
shadow words opened on a write alone. A simulation that starts with the
register file's reset net low never sees it fall, so these words kept
their starting values. Their gates now open in reset too (``5a05725``).

Hold allowance of the route gate. The route gate allowed the flow's
reading 3 ps above sign-off in hold, from layout run 8, while runs 15 and
16 read 21 and 29 ps above it. The cause is the one that setup has: the
reading launches a port's delay at the reference register's clock arrival
without the early derate that sign-off puts on that path. The gate now
asks for 5% of the fast corner's mean register clock arrival, which the
final stage prints (``29df267``, ``21e8ece``): 0.039 ns on run 26.

Layout
------

Each layout was built at 8 threads in the working build, about 12 minutes
from synthesis to GDS, and read by the flow's reading of sign-off's
parasitics and by ``make release-figures``.

- Run 18 had the register file's gates open in reset. Its shadow gates
  joined the enables that read the region's reset behind the delay row
  (design review N4), and the reading gave -0.102 ns from
  ``u_release_pair0`` through the row into station 0's pending gate.
- Run 19 hangs every logic load of a release register on a branch of its
  own, driven ahead of the delay row; reset pins stay behind the row. No
  reset path was left among the 20 worst setup paths, but recovery read
  +0.899 ns, because the register file's netlist inverter stood far from
  its delay row, whose last cell drove 0.092 pF. A tap tree's leaf from
  outside the P0 channel also reached station 0's gates inside it with
  0.264 ns of clock slew.
- Run 20 places those inverters beside their release register and passed
  the release figures (recovery +1.216 ns, removal +1.285 ns, clock pins
  0.193 ns). It did not yet hold the loop unit's mend.
- Run 21 holds all four mends. Recovery read +0.591 ns: pair 2's release
  register moves after the scan chains are stitched, and repair hung six
  buffers on its output towards the next register of its chain, in front
  of the bypass multiplexer.
- Run 22 gives that scan input a buffer of its own and holds the output
  net, which left the register file's inverter to the multiplexer behind:
  0.1 pF on the register's output, recovery +0.221 ns.
- Run 23 moves the inverters on that way with the register (recovery
  +1.513 ns in the flow's reading) but failed the clock limit in 36 places:
  tap trees hung the clock gates of stations 0 and 1 on nets driven from
  outside the P0 channel, whose wire ran round the inner macro (0.306 ns),
  and P0's SRAM feed read 0.238 ns.
- Run 24 gives a tree net's loads in a channel to an sg13g2_buf_16 at the
  nearer mouth when the way round is over 250 um (15 buffers); P0's SRAM
  clock pins still read 0.244 ns.
- Run 25 also moves each SRAM feed buffer to its pair's mouth and passed
  the release figures, but the netlist named a copied inverter and its
  output net alike, which sign-off's netlist reader refused.
- Run 26 names the copies' nets apart and is the delivered layout.

.. list-table::
   :header-rows: 1

   * - run
     - setup, reading (ns)
     - hold, reading (ns)
     - failed
   * - 18
     - -0.102
     - +0.049
     - setup, a reset path into a clock gate's enable
   * - 19
     - +0.183
     - +0.050
     - recovery +0.899 ns, clock pins 0.264 ns (release figures)
   * - 20
     - +0.290
     - +0.051
     - none; the loop unit's mend missing
   * - 21
     - +0.183
     - +0.048
     - recovery +0.591 ns
   * - 22
     - +0.171
     - +0.040
     - recovery +0.221 ns
   * - 23
     - +0.197
     - +0.051
     - clock pins 0.306 ns, SRAM clocks 0.238 ns (36 release figures)
   * - 24
     - +0.167
     - +0.043
     - SRAM clocks 0.244 ns
   * - 25
     - +0.166
     - +0.051
     - sign-off's netlist reader (a cell and a net of one name)
   * - 26
     - +0.166
     - +0.051
     - none

The reading's recovery figures of runs 21 and 22 are on sign-off's
parasitics; the release figures read the others.

Before and after
----------------

Release 1.4's figures are its release run's and ``make release-figures``
on its layout. Release 1.5's are run 26's record run and
``make release-figures`` on its layout.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - setup, slow corner
     - +0.323 ns, from ``u_release_loop_unit``
     - +0.352 ns, in a correlator lane
   * - hold, fast corner
     - +0.048 ns
     - +0.046 ns
   * - reset paths among the 20 worst setup paths
     - 5
     - 0
   * - recovery of the core reset, slow corner
     - +1.282 ns
     - +1.393 ns
   * - removal of the core reset, fast corner
     - +1.216 ns
     - +1.269 ns
   * - removal of the APB reset, fast corner
     - +0.333 ns
     - +0.242 ns
   * - worst data slew, slow corner
     - 0.905 ns
     - 0.874 ns
   * - worst register or SRAM clock pin slew, slow corner
     - 0.212 ns
     - 0.173 ns
   * - tie cells, buffers on tie nets
     - 1,457, 0
     - 1,459, 0
   * - power on the workload
     - 54.091 mW
     - 55.202 mW
   * - cell area
     - 1,986,699 um2
     - 1,982,020 um2
   * - cells placed without fill
     - 115,383
     - 115,324

The release figures of this release held only the registers' and SRAMs'
clock pins to the clock limit of 0.23 ns, and the clock tree's own pins to
the data limit. Read again with every clock network pin held to 0.23 ns,
run 26 has four tree pins over it in every mode at the slow corner, the
worst ``clkbuf_7_5__f_clock_trunk_tap_sw/A`` at 0.390 ns (Release 1.5.1).

The register file's 80 shadow gates now open in reset, and their enables
and those of the other gates that are open in reset hang on the new logic
branches. Power rose by 1.1 mW, which we have not broken down by group.

The release run
---------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran in a clean clone of
``23f7af0`` beside the lock, in 83 minutes, from synthesis on. Its final
DEF equals the working build's of run 26 byte for byte. Sign-off's lines::

  PASS  equiv        6 of 6 items passed, 209 s
  PASS  slack        57 of 57 items passed, 642 s
  PASS  mutants      2 of 2 items passed, 1757 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS raglan_elr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal the record run's: setup +0.352 ns, hold +0.046 ns,
55.202 mW, 1,982,023 um2, throughput 99,792. The mutants check caught 27
of 30 and 18 of 20 by the design's bench; coverage reached 98.6% of lines
and 97.6% of branches. Every project check of the same make passed: the
views and their checks, the floorplan (front-end registers within 46.1 um),
clock tree (insertion 2.653 ns, SRAMs 0.740 to 0.833 ns before the mean),
feed point, scan enable (setup +25.131 ns, hold +0.498 ns), SRAM cone
(0.56% of sites untested), bypass (11 of 11, its five bad cases failing),
port table (258 ports, no negative slack), test window (1,000 port lines
within the procedure), scan shift and capture (16 of 16 each), throughput,
four-state reset, equivalence (both steps EQUIVALENT, exit 0), route gate
(6 of 6), release figures (0 failures), power and area, worst paths (57
checks, none failed) and SPEF totals (+3.2% capacitance).

The DRC deck's extra rules, which a release of this size leaves out, ran
on run 26 in the working build (``signoff run --only drc,lvs``): 862 rules
in 60 minutes, and LVS, both passed. ``make reset-start``, which CI runs
and ``make signoff`` does not, passed 16 of 16 starts on the RTL of
``23f7af0``, and failed 7 of 16 with the register file before its mend.

What failed or went unchecked
-----------------------------

- The model ends no open window of a station at a commit, while the block
  does and the plan says so; no run of the bench commits a station while
  one of its windows is open at a boundary.
- The model places an update's start from its record's arrival less a
  fixed span, with a delay of 38 cycles read from the RTL, and where a
  ``LOOP_QOFF`` write may have met that start it accepts either value. For
  a record that waited on a stalled link it knows only a window.
- The interferer part of ``in_flight`` runs most of its commits on a
  stopped timebase (``XR_GRI`` 0), outside the interferer's setting limits,
  to keep the bench's time. Its commits pending at wraps use legal
  settings. The report's own case (``XR_GRI`` 16,384) was run once outside
  the project and not kept.
- The design's twelve runs take about 52 s together, over the 40 s that
  sign-off suggests.
- A mutant of the control draw (107, the interferer's replica capture
  loading on a write too) survives, besides 30, 32 and 33 of the whole
  draw.
- The APB reset keeps its own synchronizer's tree, and its removal at the
  fast corner is +0.242 ns (N3).
- The clock tree builder still hangs clock gates on high nets that may
  run into a channel; the mouth buffers are placed by location before
  routing. Four clock tree pins of run 26 are over the clock limit of
  0.23 ns, the worst at 0.390 ns, which neither sign-off's electrical
  check nor this release's figures showed; release 1.5.1 mends them.
- Density is not checked, LVS takes the SRAMs as black boxes, and the
  deep-stack bench run is not repeated on the netlists.
