Release 1.2
===========

Release 1.2 is layout run 14 at commit ``714a2cb``, built from a clean
checkout of ``5679e04`` with an empty ``build/`` at 8 threads. It recovers
the power and area that the flow of release 1.1 spent beyond what sign-off
needs, gates the clock of the loop unit's idle registers, and answers the
findings of the release 1.1 review (J1 to J6 in the design review). The
block's function is unchanged. Where the power and area went on run 10 is
recorded in Power and area of release 1.1 (layout run 10).

Changes
-------

- Clock tree (flow/cts.tcl). The trees behind the clock gates are built
  from sg13g2_buf_2 and sg13g2_buf_4 and keep those sizes while the taps'
  trees are balanced against them. Before, the second tree build widened
  2,813 of their buffers to sg13g2_buf_16, which took 9.9 mW and
  128,000 um2 on run 10. An SRAM feed buffer whose tap already drives as
  many loads as Liberty allows goes one level down.
- Repair aim (flow/settings). Every stage repairs against sign-off's
  reading, late data at 1.01 of the tables and no coupling push, in place
  of 1.15 and the coupling push. Each stage's setup and hold margins are
  the most by which its reading was seen above sign-off's routed slack on
  runs 8 to 10, with a guard of 0.1 ns for setup and 0.02 ns for hold:
  setup 0.10, 0.44, 0.23 and 0.22 ns at placement, after the tree, on
  global routes and on the router's extraction, and 0.15 ns on sign-off's
  parasitics. Hold repairs pad no end that meets the margin. The floorplan
  keeps the aim under which release 1.1's pins were placed, so the
  floorplan DEF is unchanged.
- ECO stage (flow/eco.tcl). Hold, slew and setup are repaired on sign-off's
  parasitics under sign-off's reading. This replaces the rule that put a
  buffer before every SRAM input on a long wire: the SRAM pins' slews are
  reported before and after (reports/eco_sram_pins*.rpt), and run 14
  needed no buffer there, its worst SRAM input at 0.299 ns against its limit of 0.380 ns (``A_DIN[20]`` of the correlator's kernel SRAM, reports/eco_sram_pins.rpt of the release run's build).
- Power recovery (flow/recover.tcl, new stage 4_4_recover). On sign-off's
  parasitics, cells on paths with slack are made smaller or lose their
  buffers as long as 0.17 ns of setup slack stays. On run 14 it gave
  back 3,499 cells made smaller and 13,700 um2 of Liberty area (1,957,688 to 1,943,982 um2, from the stage's log of run 14).
- RTL (``2cbe306``). The loop unit's capture registers take their clock
  only with a valid result, and its datapath and record registers only
  while a station is updated (design review, P1).
- Checks. The scan benches drive the tester's grid and assert on it, with
  bad cases in CI (J2); the route gate's setup allowance follows from the
  traced cause of the reading's gap (J5); ``make power-area`` writes the
  power and area tables of a layout; the meas_ready path and the hold
  cells are traced by ``make path-compare`` and ``make hold-cells`` (J4).

Commands
--------

::

  make finish THREADS=8
  signoff run signoff/raglan_elr.toml --only design,bench,size,placement,slack,exceptions,sdc,constrained,power,routing,goals,electrical,clocks --record --out build/signoff/record -j 8
  make signoff THREADS=8 SIGNOFF_FLAGS=--release SIGNOFF_OUT=build/signoff/raglan_elr.release
  signoff run signoff/raglan_elr.toml --out build/signoff/raglan_elr.whole -j 8

The first two, on a clean checkout of ``5679e04`` at 8 threads, wrote
runs/signoff.csv from the layout, since sign-off refuses ``--record`` in a
release run; it was committed as ``714a2cb``. The release run is the third
command on a clean checkout of ``83ed02f`` with an empty ``build/``, which
built the layout again from synthesis at 8 threads, ran sign-off under the
release bars, wrote the views and ran the project's own checks. No input of
the layout changed between the two commits. The first build's DEF was no
longer at hand to compare, so the two builds are compared by sign-off's
figures, which are equal in every digit that runs/signoff.csv keeps. The
last command, on the release run's layout, is the plain whole run with the
DRC deck's extra rules that the release bars leave out. ``make
test-windows`` and ``make scan-enable-cases`` were added after the release
run and were run on its build on their own.

Verdicts
--------

=========================  ===========================================
Run                        Verdict
=========================  ===========================================
Release run                SIGNOFF PASS, 29 passed (lock not compared in
                           a checkout outside the project's folder),
                           goals 7 of 7
Plain whole run            SIGNOFF PASS, 29 passed; drc with the extra
                           rules 3 of 3 in 6,576 s; density not checked
Project checks             views and their checks, floorplan, clock
                           tree, feed points (416), scan enable, SRAM
                           cones, port table (258 ports), scan shift and
                           capture (16 of 16 each), scan timing cases (4
                           of 4 fail as they must), throughput 99,792,
                           four-state reset (5 and 5), equivalence of
                           synthesis and layout (both EQUIVALENT), route
                           gate (6 of 6), power-area
Test-pin windows           ``make test-windows``: 1,000 port lines
                           within the procedure; ``make
                           scan-enable-cases`` fails as it must
CI (``.ci/run``)           clean clone of ``4a63e24``, empty HOME:
                           ``ci: 19 passed, 0 failed``
=========================  ===========================================

Figures
-------

Release 1.1 is layout run 10 and release 1.2 layout run 14. Sign-off's
figures come from the release run of each (power by group from its power
report), the cell classes from ``make power-area``, the insertion delays
from ``make check-clock-tree`` and the hold cells from the stage DEFs.

===============================  ======================  ======================  ==========
Figure                           Release 1.1 (run 10)    Release 1.2 (run 14)    Target
===============================  ======================  ======================  ==========
Power, workload                  81.2 mW                 71.0 mW                 74.0 mW
Clock network (sign-off group)   24.6 mW                 19.1 mW
Registers                        37.2 mW                 33.3 mW
Combinational                    12.5 mW                 11.8 mW
SRAMs                            6.9 mW                  6.9 mW
Cell area                        2,171,810 um2           1,942,290 um2           2,000,000
Setup, func / shift / capture    +0.607 / +26.94 /       +0.311 / +26.87 /       +0.10 ns
                                 +25.67 ns               +24.36 ns
Hold, all modes, fast            +0.110 ns               +0.029 ns               0
Hold cells                       4,124                   119
Clock buffers                    3,850                   4,696
Insertion delay, slow / fast     2.207 / 1.007 ns        2.349 / 1.051 ns        3.0 ns
Utilization after routing        72.4%                   67.0%
Placed cells                     130,567                 117,295
Wire length                      7.07 m                  6.79 m
Static IR drop, VDD / VSS        0.140% / 0.088%         0.094% / 0.073%         3%
===============================  ======================  ======================  ==========

Power and area by class, before and after, are in Power and area of
release 1.1, section Release 1.2.

What failed or went unchecked
-----------------------------

- Mutants: the release run left survivors 17, 28 and 31 of the whole
  draw and 98 and 111 of the control draw (27 of 30 and 18 of 20, above
  the bars); 28 and 98 are new in this draw. The design bench is locked,
  so no better test was added; they stay listed misses.
- The DRC deck's density rules were not run in either sign-off run.
- The clock tree arcs of the Liberty views, the SRAM cone table and the
  Liberty area in the integration notes are run 10's, not read again.
- ``meas_ready`` setup in the port table fell from +0.591 to +0.528 ns;
  the path was not traced cell by cell again on run 14.
- 2,949 registers stay outside every clock gate (12.8 mW of internal
  power in groups with an RTL enable), and 1,780 repair buffers sit on
  tie nets (12,084 um2); both are left for a later release.
- The global route's overflow map was not read for this layout.
