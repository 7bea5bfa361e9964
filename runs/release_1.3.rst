Release 1.3
===========

Release 1.3 adds the SRAM test bypass of the plan (Raglan-ELR plan, SRAM
test bypass) to release 1.2's routed database as a functional ECO. Release
1.2's RTL (``2cbe306``), constraints and layout scripts (``5679e04``) are
unchanged, and ``make`` still rebuilds layout run 14 from them. The RTL
change is the patch eco/sram_bypass.patch, which ``make eco-src`` applies to
a copy of rtl/ under ``build/eco/src``. The frozen synthesis script
synthesizes the patched RTL (``make eco-synth``) for the equivalence checks
and as the synthesized netlist of signoff/raglan_elr_eco.toml. The ECO
stage (eco/sram_bypass.tcl, ``make eco-layout``) reads run 14's final
database and writes its own, and release 1.2's finish stage, GDS merge and
views run on the ECO's folders.

Read paths before the change
----------------------------

``make eco-measure`` times run 14's final layout as sign-off reads it, on
sign-off's parasitics at the slow corner in ``func``, and lists every
``A_DOUT`` net with its loads, routed length and load, and the setup slack
through the pin (``build/eco/reports/sram_reads_before.tsv``)::

  SRAM                                                pins buffered  wire um  load fF  worst ns  mean ns
  g_station[0].u_stacker_slice.u_window_ram.u_macro     64        0     85.0     14.3     1.548    1.568
  g_station[1].u_stacker_slice.u_window_ram.u_macro     64        0     57.8     13.2     1.417    1.437
  g_station[2].u_stacker_slice.u_window_ram.u_macro     64        0     75.7     12.6     1.520    1.530
  g_station[3].u_stacker_slice.u_window_ram.u_macro     64        0     82.5     15.0     1.526    1.549
  g_station[4].u_stacker_slice.u_window_ram.u_macro     64        1    126.2     20.2     0.984    1.359
  g_station[5].u_stacker_slice.u_window_ram.u_macro     64        0    158.8     23.2     1.283    1.329
  g_station[6].u_stacker_slice.u_window_ram.u_macro     64        0     68.6     14.3     1.255    1.272
  g_station[7].u_stacker_slice.u_window_ram.u_macro     64        0     93.0     15.5     1.263    1.288
  u_correlator.u_kernel_ram.u_macro                     32        4     47.4     11.9     0.914    1.428
  u_cross_rate.g_interferer[0]...u_replica_ram.u_macro  32        0    210.9     30.8     1.389    1.458
  u_cross_rate.g_interferer[1]...u_replica_ram.u_macro  32        1     69.7     14.3     1.177    1.476
  sram reads: 608 nets, 6 through buffers, 0 with other loads, worst setup 0.914 ns

Every ``A_DOUT`` net has one capture register, and 6 reach it through a
repair buffer. No net carries more than 31 fF, and the worst read path keeps
0.914 ns, so the smallest mux (sg13g2_mux2_1, about 0.2 ns at the slow
corner) serves every bit, at its ``A_DOUT`` pin, driving the existing net.

The ECO stage
-------------

Two steps, each writing its database (``eco_1_insert_placed.odb``,
``eco_1_insert.odb``, ``eco_2_repair.odb``), then release 1.2's finish
stage (fill, wiring and DRC checks, extraction, ``5_final``):

- Insert. Fill is taken out and every placed cell locked. The script finds
  the eleven macros by master and their ``A_DOUT``, ``A_DIN``, ``A_ADDR``,
  ``A_MEN`` and ``A_WEN`` pins, and the ``scan_mode`` port. Each
  ``A_DOUT`` pin moves to a new net into a mux's ``A0`` leg, and the mux
  drives the pin's old net. Bits 10 and up take ``A_DIN`` on ``A1``, bits 0
  to 9 an XOR gate of ``A_DIN`` with ``A_ADDR``, ``A_MEN`` or ``A_WEN``,
  which reach it through a buffer at their own pin. The selects hang on a
  tree grouped by place: a leaf for every 8 selects along a macro's edge, a
  buffer for each macro's leaves, then groups of at most 8 within 1 mm,
  rooted at the port. The new cells are legalized around the locked ones,
  the touched nets lose their wires, and global and detailed routing take
  them up incrementally, with antennas checked and repaired.
- Repair. On sign-off's parasitics and aim, hold is repaired at the ends
  that miss the ECO stage's margin of release 1.2 (0.03 ns). Setup would be
  repaired only if the change took the worst slack under 0.15 ns, which it
  did not. The new cells are legalized with every other cell locked and
  routed again.

The stage runs in about 3 minutes at 8 threads::

  eco: 92 select buffers in 4 levels
  eco: 920 cells added
  eco: 1327 wires taken up
  [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
  [INFO DRT-0199]   Number of violations = 257.   (first pass of the insert step; 0 after the third)
  [INFO ANT-0002] Found 0 net violations.
  [INFO RSZ-0046] Found 2 endpoints with hold violations.
  eco: 2 cells added by repair
  Sign-off reading: worst setup slack 0.165
  Sign-off reading: worst hold slack 0.032

The two hold buffers went to scan-data inputs of shift paths
(``u_regfile.response_data[10]``, ``u_record_fifo.reserved[2]``), read at
0.027 ns after the reroute against the 0.03 ns margin. The new capture paths
needed none.

Trials that decided the stage
-----------------------------

- First insertion, every tap direct. ``A_ADDR``, ``A_MEN`` and ``A_WEN``
  lie mid-edge, up to 380 um from ``A_DIN[0]`` to ``A_DIN[9]`` where the
  XOR gates sit, and the flow's SRAM pin report gave ``A_ADDR[4]`` of window
  SRAM 3 0.870 ns against its 0.595 ns limit. A buffer (sg13g2_buf_1) at each
  of these pins now drives the long wire, which adds 110 cells.
- Select tree. Halving the selects by place until a group fit gave 115
  buffers in 7 levels, and a fanout-aligned split 193 in 13, because
  groups far apart never merged. Merging the nearest groups within the
  fanout and span gave 92 buffers in 4 levels.
- Names. Sign-off's netlist reader refused the first ECO netlist, where a
  tap buffer and its net had one name. Nets and cells now differ.
- Root drive. With sg13g2_buf_4 at the root, beside the port, sign-off read
  2.543 ns of slew at a level-2 buffer's input at the slow corner, over the
  2.507 ns limit. The two upper levels are sg13g2_buf_16.

Before and after
----------------

======================================  ==============  ==============
Figure                                  run 14          release 1.3
======================================  ==============  ==============
setup, slow, func (sign-off)            +0.311 ns       +0.312 ns
setup, slow, shift (sign-off)           +26.87 ns       +26.87 ns
setup, slow, capture (sign-off)         +24.36 ns       +24.32 ns
hold, fast, every mode (sign-off)       +0.029 ns       +0.030 ns
hold cells added                        119 (run 14)    2 (ECO)
worst SRAM read path, slow              +0.914 ns       +0.747 ns
worst SRAM input slew, slow             0.321 ns        0.443 ns
power on the workload, typical          71.016 mW       71.094 mW
cell area                               1,942,290 um2   1,956,807 um2
placed cells without fill               117,295         118,217
cells added (sign-off's frozen check)   -               922
global-route overflow                   0               0
router DRC                              0               0
untested stuck-at sites, scan_mode 1    0.84%           0.83%
======================================  ==============  ==============

The SRAM figures come from ``make eco-measure`` on each layout, the
untested share from ``make sram-cones`` (SRAM cones under scan, scan_mode
held at 1), the others from sign-off's runs of each release and ``make
power-area``. Run 14's global route left 737 gcell edges over the adjusted
capacity by 1,958 tracks before its repairs and 684 by 1,348 after, all
with free tracks, so no overflow (logs/4_1_groute.log). The worst SRAM
input slew after the ECO is ``A_DIN[6]`` of window SRAM 5, which takes an
XOR gate's input beside the macro; the limit is 0.595 ns.

The bypass barely changes the untested share: it takes 1,412 sites out of
the SRAM cones and adds about as many of its own (the selects, the ``A0``
legs and the select tree), which scan can't test. What it gains is that the
608 capture registers load a known value and the logic in front of the
SRAMs is observed.

Sign-off
--------

The release run is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a
clean checkout of ``6707952`` beside the project's lock, with an empty
``build/``: it built release 1.2's layout again from synthesis (run 14, whose
final DEF came out byte for byte as in the working build), applied the
patch, synthesized the patched RTL, ran the ECO stage, signed off
``raglan_elr_eco`` under the release bars, wrote the views from the ECO's
database and ran the project's checks on it. It took 73 minutes, 28 of them
in sign-off. The ``--record`` run of the same layout is ``0835cbb``
(runs/signoff.csv), whose figures the release run's record check compared,
19 of 19. Sign-off 1.6d, excerpt of its log::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 21 s
  PASS  structure    7 of 7 items passed, 70 s
  PASS  bench        14 of 14 items passed, 80 s
  PASS  placement    3 of 3 items passed, 82 s
  PASS  grid         7 of 7 items passed, 126 s
  PASS  antenna      1 of 1 items passed, 146 s
  PASS  crossings    10 of 10 items passed, 288 s
  PASS  coverage     3 of 3 items passed, 350 s
  PASS  parasitics   3 of 3 items passed, 459 s
  PASS  electrical   28 of 28 items passed, 459 s
  PASS  corners      15 of 15 items passed, 496 s
  PASS  slack        57 of 57 items passed, 496 s
  PASS  frozen       6 of 6 items passed, 600 s
  PASS  exceptions   3 of 3 items passed, 838 s
  PASS  constrained  26 of 26 items passed, 838 s
  PASS  clocks       24 of 24 items passed, 838 s
  PASS  sdc          30 of 30 items passed, 838 s
  ERROR equiv        5 of 6 items passed, 926 s
          error registers: 27 of 15414 registers' next states are undecided:
          u_cross_rate.g_interferer[0].u_interferer.product[10], ... and 22 more [open: tool: ...]
  PASS  rtl          7 of 7 items passed, 1048 s
          note: not a full proof: 106 of 49095 compare points rest on 20000 random cycles
  PASS  power        4 of 4 items passed, 1124 s
  PASS  routing      6 of 6 items passed, 1154 s
  PASS  gatesim      20 of 20 items passed, 1161 s
  PASS  macros       11 of 11 items passed, 1182 s
  PASS  lvs          11 of 11 items passed, 1226 s
  PASS  drc          3 of 3 items passed, 1425 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  ir           2 of 2 items passed, 1432 s
  PASS  mutants      2 of 2 items passed, 1665 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        8 of 8 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF FAIL raglan_elr_eco (not signed off): 30 passed; failed: equiv; not applicable: rebuilt, levels, faults

The release bars allow nothing open, so the equivalence row of
signoff/pending makes the verdict FAIL, not OPEN; every other check passed
or had nothing to judge. Sign-off's frozen figures: 922 cells added, 0
removed, 0 resized, 0 moved, 2,454 nets rerouted; ports, pins, pin order,
outline, clock tree and placement 0 changes each. Goals 8 of 8: cell area
1,956,807 um2 (at most 2,000,000), power 71.094 mW (at most 74), setup
+0.312 ns (at least +0.10), hold +0.030 ns (at least 0), cells added 922
(at most 1,200), throughput 99,792 (at most 105,600) and the die area.
Static IR drop: VDD 0.094% (1.13 mV), VSS 0.073% (0.875 mV), limit 3%.
Mutants: 26 of 30 of all (86.7%) and 18 of 20 of the control mutants (90%)
killed by the design's bench.

Setup and hold by mode, at the slow and fast corners (ns):

=========  ===========  ===========  ===========  ===========
mode       setup slow   hold slow    setup fast   hold fast
=========  ===========  ===========  ===========  ===========
func       +0.312       +0.183       +1.786       +0.030
shift      +26.873      +0.183       +28.648      +0.030
capture    +24.323      +0.183       +27.692      +0.030
=========  ===========  ===========  ===========  ===========

Run 14 under release 1.2's release run: setup +0.311 ns in ``func``, hold
+0.029 ns at the fast corner.

The project's checks in the same make, on the ECO's layout, all passed:
the views and their checks (slow and fast models within 7.1 and 7.4 ps
of flat timing),
floorplan, clock tree (clk 2.354 ns insertion at the slow corner, registers
1.895 to 2.354 ns), feed points, the scan enable network (worst hold
+0.736 ns at the fast corner; its bad case fails as it must), the SRAM
cones (0.83%), the bypass capture test (11 of 11, 19,456 bits over 32
patterns; release 1.2's netlist and the four bad procedures fail), the
port table (258 ports, no negative slack), the test-pin windows, the
Liberty figures, scan shift and capture (16 of 16 each; the four timing
cases fail), throughput 99,792, the four-state reset (5 and 5), the
equivalence of the patched RTL's synthesis with the RTL and of the ECO
netlist with that synthesis (both EQUIVALENT), the route gate on both ECO
steps (6 of 6 each) and the power-area tables.

Plain whole run and CI
----------------------

The plain whole run, ``signoff run signoff/raglan_elr_eco.toml --out
build/signoff/raglan_elr_eco.plain -j 8`` on the release run's build, ran
the DRC deck's extra rules that the release bars leave out. It took 49
minutes and gave the release run's figures in every digit that
runs/signoff.csv keeps. Its DRC item reads "ran 862 KLayout rules", against
590 in the release run, with no marker::

  PASS  drc          3 of 3 items passed, 3780 s
          note: density was not checked
  OPEN  equiv        5 of 6 items passed, 984 s
  SIGNOFF OPEN raglan_elr_eco (not signed off): 30 passed; open: equiv; not applicable: rebuilt, levels, faults

=========================  ===========================================
Run                        Verdict
=========================  ===========================================
Release run                SIGNOFF FAIL, 30 passed, failed: equiv (open
                           on its tool row, which the release bars do
                           not allow); lock compared 2 of 2; goals 8 of
                           8; frozen 6 of 6
Plain whole run            SIGNOFF OPEN, 30 passed, open: equiv; drc
                           with the extra rules 3 of 3; density not
                           checked
Project checks             all passed in the release run's make (above)
CI (``.ci/run``)           clean clone of ``8235b32``, empty HOME:
                           ``ci: 28 passed, 0 failed`` in 28 minutes
=========================  ===========================================

The worst path of every check, mode and corner in the release run, from
``python3 scripts/worst_paths.py`` on its report:

.. include:: release_1.3_paths.rst

Slews
-----

The constraints set no transition limit, so data slews are judged only by
the Liberty limits, which every pin meets. ``make eco-slews`` lists the pins
above 1.5 ns at the slow corner on sign-off's parasitics: 43 on run 14 and
51 on the ECO's layout, the worst at the same buffer input after the power
recovery stage (2.260 and 2.257 ns, Liberty limit 2.51 ns). The eight pins
that join the list belong to cells of release 1.2, none added by the ECO.
Some slews on release 1.2's cells rose by up to 0.2 ns. The net that
``_098147_`` drives has the same 946 um route in both layouts, so its rise
comes from the gate's input slew or from new wires beside the route, which
add coupling to the extraction; it was not traced further.
The worst 20 pins on the ECO's layout, before and after:

==============================  ===========  ===========
pin                             run 14 (ns)  ECO (ns)
==============================  ===========  ===========
``rebuffer7746/A``              2.260        2.257
``_098111_/Y``                  2.257        2.254
``rebuffer7772/A``              1.707        1.808
``_098141_/Y``                  1.706        1.807
``rebuffer7778/A``              1.605        1.802
``_159237_/A1``                 1.800        1.801
``remap23164/A1``               1.800        1.801
``_098147_/Y``                  1.604        1.801
``_141398_/A1``                 1.706        1.706
``_141429_/B2``                 1.706        1.706
``_087027_/A``                  1.572        1.676
``_087026_/Y``                  1.570        1.674
``_115616_/C``                  1.638        1.639
``remap25052/Y``                1.637        1.638
``rebuffer7789/A``              1.634        1.634
``_098158_/Y``                  1.633        1.633
``rebuffer7775/A``              1.581        1.631
``_098144_/Y``                  1.580        1.629
``_115614_/C``                  1.622        1.622
``remap25051/Y``                1.620        1.620
==============================  ===========  ===========

What failed or went unchecked
-----------------------------

- Sign-off's equivalence leaves 27 product registers of interferer 0's
  multiplier undecided. The ECO netlist keeps release 1.2's synthesis of the
  multiplier, and the patched RTL's synthesis builds the same product with
  other gates (1,142 cells in its cone against 1,070), which sign-off's SAT
  step does not settle within its conflict limit. At patience 4 it settled
  5 more in 24 minutes, and at patience 16 the same 22 stayed undecided
  after 22 minutes (``signoff run --only equiv`` of the ECO's configuration
  with ``patience = 16`` added, on a rebuild of the same layout), so more
  time does not settle them. No point differs. The row stands in signoff/pending
  with a 'tool:' reason, and ``make eco-check-equiv`` stands in: the ECO
  netlist against the patched synthesis, register by register, and the
  patched synthesis against the patched RTL, both EQUIVALENT with
  ``scan_mode`` free.
- Mutant survivors in the release run: 16, 28, 31 and 32 of the whole
  draw and 98 and 111 of the control draw. 16 and 32 are new. Survivor 16,
  the bypass word's bit 24 stuck at 0 in a replica wrapper, shows only with
  ``scan_mode`` at 1, which the locked design bench never drives; ``make
  sram-bypass`` checks that bit on the netlist. Survivor 32 corrupts every
  product of correlator lane 10, whose results the loop unit never reads
  at the bench's ``LOOP_QOFF`` values; the lane's unit test (``make
  corr-lane``) fails on it (Mutation and coverage runs, Release 1.3 draw). Neither
  test counts in sign-off's mutants check, which runs the design's bench
  alone.
- K2 and K3 of the release 1.2 review are flow changes and are not made:
  the worst setup path is still the core reset's release through a string
  of repair buffers (+0.312 ns), and the constraints still set no
  transition limit.
- The DRC deck's density rules were not run, as before.
