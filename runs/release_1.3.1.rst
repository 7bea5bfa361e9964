Release 1.3.1
=============

Release 1.3.1 is release 1.3's layout, signed off. The layout does not
change: the ECO stage reads the same inputs as in release 1.3 and writes the
same final DEF. What changes is the synthesized netlist that sign-off's
equivalence check reads for the ECO, and with it the chain of proofs from
the patched RTL to the layout (Release 1.3 findings, L1 and L2).

The cause
---------

Release 1.3's release run ended SIGNOFF FAIL on ``equiv`` alone. The ECO's
synthesized netlist (``files.synth`` of signoff/raglan_elr_eco.toml) was a
new synthesis of the whole patched RTL by the frozen synthesis script. The
patch changes nothing in the cone of
``u_cross_rate.g_interferer[0].u_interferer.product``, a product of two
registered operands with no bypass cell in it, but the new synthesis maps
that multiplier anew (1,142 cells in its cone against release 1.2's 1,070,
as finding L1 counts them), while the layout keeps release 1.2's mapping.
Sign-off's equiv was therefore asked to prove two syntheses of untouched
logic equal, and its SAT step left the next state of 22 to 27 product
registers undecided. Its three tries (default patience, 4 and 16) were one
approach at three time-outs.

The fix
-------

The ECO's synthesized netlist is now the logical ECO netlist: release 1.2's
synthesized netlist, as ``make`` builds it with the frozen synthesis script,
with the bypass logic added and nothing else changed. eco/logical_eco.tcl
(``make eco-logical``) reads that netlist, finds the eleven macros by master
and their ``A_DOUT``, ``A_DIN``, ``A_ADDR``, ``A_MEN`` and ``A_WEN`` pins
and the ``scan_mode`` port by query, as the ECO stage does on the database,
and adds 608 ``sg13g2_mux2_1`` and 110 ``sg13g2_xor2_1`` cells under the ECO
stage's names (``bypass_mux_N``, ``bypass_xor_N``, nets
``macro_read_data_N`` and ``bypass_word_N`` in each wrapper). The buffers
that the ECO stage puts on the taps and on the select tree are physical and
have no place in it: each XOR gate reads its address or enable net and each
mux's select the ``scan_mode`` net. The script checks that it added exactly
718 cells::

  logical eco: 608 muxes, 110 XOR gates, 718 cells and 718 nets added to 101308 cells

Every other cell and net keeps release 1.2's mapping and name, so the
multiplier that release 1.3 could not prove is the same netlist on both
sides. Release 1.2's RTL, synthesis script, constraints and layout scripts
are unchanged. The patched RTL's own synthesis (``make eco-synth``) is no
longer read by any check.

The chain of proofs now reads:

- the patched RTL equals the logical ECO netlist: ``make eco-check-equiv``,
  first job, by the project's equivalence tool, registers matched by
  behaviour, ``scan_mode`` free and ``scan_en`` at 0, the scan outputs left
  out, guided by release 1.2's synthesis stages (a guide only: the proof
  takes nothing in them as true);
- the logical ECO netlist equals the layout: sign-off's equiv, register by
  register from matching start states, with ``scan_en`` at 0 and
  ``scan_mode`` free; ``make eco-check-equiv``'s second job proves the same
  pair with the project's tool;
- the patched RTL equals the layout: sign-off's rtl, register by register,
  with the note on the compare points that rest on random runs quoted below.

The equivalence item before and after
-------------------------------------

Sign-off's ``equiv`` item ``registers`` on the same layout:

=========================  ==============================  ===========  ==================
Try                        Reference (``files.synth``)     Undecided    Run time
=========================  ==============================  ===========  ==================
Release 1.3, default       patched RTL's new synthesis     27           about 11 minutes
                                                                        in the release run
Release 1.3, patience 4    patched RTL's new synthesis     22           24 minutes
Release 1.3, patience 16   patched RTL's new synthesis     22           22 minutes
Release 1.3.1              logical ECO netlist             0            38 s
=========================  ==============================  ===========  ==================

The release 1.3 figures are from its record (Release 1.3): the default try
ran between 11 and 15 minutes into that release run, by its files' times.
The 38 s are ``signoff run signoff/raglan_elr_eco.toml --only equiv`` on the
working build, whose layout is release 1.3's (below). With the logical ECO
netlist every item passes, 6 of 6::

  PASS  equiv        6 of 6 items passed, 38 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
          note: nothing fails under the pending row raglan_elr_eco:equiv:registers in signoff 1.6d: remove the row if its fault is mended

135 of 135 outputs, 15,414 of 15,414 registers' next states, clocks and
resets, and 2,718 of 2,718 macro inputs were proved equal. The pending row
was then removed, and signoff/pending is empty. The second approach that
finding L1 names, a synthesis of the patched RTL that maps the unchanged
datapath as release 1.2's did, was not needed and was not tried.

The new proof and its bad cases
-------------------------------

``make eco-check-equiv`` runs the project's equivalence tool twice, with
``scan_en`` at 0, ``scan_mode`` free and the scan outputs left out:

- the patched RTL's reference against the logical ECO netlist, registers
  matched by behaviour, guided by release 1.2's synthesis stages:
  EQUIVALENT in 13 s on the working build and 15 s in the release run;
- the logical ECO netlist against the ECO's final netlist, register by
  register: EQUIVALENT in 3 s on the working build and 4 s in the release
  run.

``make eco-logical-cases`` changes one connection of the logical ECO netlist
for each case of tests/cases/logical_eco (tests/netlist_edit.py) and runs the
first proof on the copy, with a budget of 300 s:

.. list-table::
   :header-rows: 1

   * - case
     - verdict
     - time
   * - ``swapped_legs``: the kernel SRAM's bit 17 mux with ``A0`` and ``A1`` swapped
     - NOT-EQUIVALENT (exit 1)
     - 81 s
   * - ``wrong_address_bit``: window SRAM 3's bit 2 XORed with ``A_ADDR[3]``
     - no answer (exit 2), budget spent
     - 267 s

Both fail the proof. The swapped legs differ in mission mode and reach an
output, and the check names a difference. The wrong address bit differs only
in scan mode, at one capture register whose value reaches no output for many
cycles, so the proof, which matches registers by behaviour, finds neither a
relation for it nor a trace to an output. It ends without an answer, which
the check takes as a failure but which names no difference; with the resets
named it ended the same way. The target requires the swapped legs to end
with a difference, and lets the other case end either way. CI runs the
swapped legs alone; ``make signoff`` runs both. Times are from the release
run, at 4 threads (70 and 265 s on the working build).

Holding ``scan_mode`` at 0 would hide the wrong address bit altogether, since
the XOR gates feed only the muxes' ``A1`` legs; the proofs leave it free.

The layout against release 1.3
------------------------------

The ECO stage reads release 1.2's final database and the same scripts as in
release 1.3, and none of them changed. ``make eco-identity`` compares the
ECO's final DEF and GDS with the digests of release 1.3's release run,
which eco/release_1.3_digests.txt holds (written by scripts/gds_digest.py):
the DEF must be equal byte for byte, and the GDS equal or equal once the
dates in its BGNLIB and BGNSTR records are set to zero. A GDS records when
it and each of its 234 cells were written, so two merges of the same layout
differ in those dates alone. ``make eco-identity-cases`` shows the check
passing a small GDS written at another time and failing it with one box
moved by one unit or cut before its end.

The release run's ECO, built from release 1.2's database that the same
clean checkout routed again, and CI's ECO, built from the database that CI
routed in a clean clone of ``0613088``, both gave::

  gds_digest: 5_final.def identical
  gds_digest: raglan_elr.gds dates alone differ

So the final DEF comes out byte for byte as in release 1.3, and the GDS
differs from release 1.3's in the dates of its 234 date records and in
nothing else. The GDS merge writes the time of the merge there; release
1.2's finish stage, which merges it, is frozen and was not changed to write
fixed dates.

SPEF capacitance (L2)
---------------------

``make spef-totals`` sums the ``*D_NET`` totals and ``*RES`` values of the
delivered slow SPEF view and of sign-off's slow extraction in the same
run's folder, each in its own units. In the release run::

  every net      build/eco/views/raglan_elr_slow.spef                           118929    1206.5639   21179.8434
  every net      build/signoff/raglan_elr_eco/parasitics/slow_1p08V_125C.spef   118926    1169.2270   21278.2496
  common nets    build/eco/views/raglan_elr_slow.spef                           118926    1206.5636   21179.8434
  common nets    build/signoff/raglan_elr_eco/parasitics/slow_1p08V_125C.spef   118926    1169.2270   21278.2496
  spef_totals: every net: capacitance +3.2%, resistance -0.5% ...
  spef_totals: common nets: capacitance +3.2%, resistance -0.5% ...

(columns: nets, file, count, capacitance in pF at the slow corner, resistance
in kohm). Both files scale capacitance by 1.12 at the slow corner, so at
nominal RC the view holds 1,077.3 pF against 1,044.0 pF, the figures that
release 1.3's notes summed by hand, and the percentages are the same. The
view names three nets more than sign-off's extraction; over the nets that
both name the totals differ by under 0.001 pF. ``make spef-totals-cases``
passes a small view of two nets (0.0336 pF, 20 ohm) and fails it without its
capacitance unit, with a net left open and with a line that is not read.

Sign-off
--------

The release run is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a
clean clone of ``0613088`` beside the project's lock. Its build began as
``make eco-src eco-logical eco-layout THREADS=8`` in the same clone at
``cf2465d``, whose files differ from ``0613088``'s only in
runs/signoff.csv, which no stage reads; the clone was then brought to
``0613088`` and ``make signoff`` found every stage's inputs unchanged. It
rebuilt release 1.2's layout from synthesis, the logical ECO netlist and the
ECO stage in 8 minutes, and the sign-off run, views and project checks in 72
minutes, 28 of them in sign-off. Sign-off 1.6d, excerpt of its log::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 16 s
          note: the design has 97224 of the 200000 cells planned
  PASS  bench        14 of 14 items passed, 52 s
  PASS  structure    7 of 7 items passed, 96 s
  PASS  antenna      1 of 1 items passed, 148 s
  PASS  placement    3 of 3 items passed, 178 s
  PASS  equiv        6 of 6 items passed, 232 s
          note: compared only with scan_en = 0
  PASS  crossings    10 of 10 items passed, 237 s
  PASS  grid         7 of 7 items passed, 278 s
  PASS  parasitics   3 of 3 items passed, 318 s
  PASS  electrical   28 of 28 items passed, 325 s
  PASS  corners      15 of 15 items passed, 337 s
  PASS  slack        57 of 57 items passed, 344 s
  PASS  coverage     3 of 3 items passed, 361 s
  PASS  frozen       6 of 6 items passed, 462 s
  PASS  macros       11 of 11 items passed, 489 s
  PASS  clocks       24 of 24 items passed, 551 s
  PASS  exceptions   3 of 3 items passed, 551 s
  PASS  constrained  26 of 26 items passed, 552 s
  PASS  sdc          30 of 30 items passed, 557 s
  PASS  power        4 of 4 items passed, 938 s
  PASS  routing      6 of 6 items passed, 1006 s
  PASS  lvs          11 of 11 items passed, 1093 s
  PASS  gatesim      20 of 20 items passed, 1149 s
  PASS  ir           2 of 2 items passed, 1352 s
  PASS  rtl          7 of 7 items passed, 1429 s
          note: not a full proof: 106 of 49095 compare points rest on 20000 random cycles (g_station[1].u_stacker_slice.u_timebase.position[0], g_station[3].u_sta...
  PASS  drc          3 of 3 items passed, 1464 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  mutants      2 of 2 items passed, 1654 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        8 of 8 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS raglan_elr_eco: 31 passed; not applicable: rebuilt, levels, faults

The times are those at which each check ended. Every mode (``func``,
``shift``, ``capture``) and corner passed slack; ``[frozen]`` passed 6 of 6
(922 cells added, 0 removed, resized or moved, 2,454 nets rerouted) and the
goals 8 of 8. The figures are release 1.3's in every digit that the report
gives: setup +0.312 ns (func, slow corner; shift +26.87, capture +24.32),
hold +0.030 ns, power 71.094 mW, cell area 1,956,807 um2, IR drop 0.094%
on VDD and 0.073% on VSS, coverage 98.6% of lines and 97.3% of branches,
mutants 26 of 30 and 18 of 20 by the design's bench. Only ``synth_cells``
changed, to 102,015 (102,327 for the patched RTL's synthesis), and the size
check's logic cells to 97,224 (98,308). The record check compared 17
figures with runs/signoff.csv, which the ``--record`` run wrote (below), and
all agreed.

In the same make every project check passed: the ECO's views and their
checks, the floorplan, clock tree and feed-point checks, the scan enable
network with its bad case, the SRAM cones, the SRAM bypass test with its bad
cases, the port table, test windows, Liberty figures, scan shift and
capture, throughput, the reset X runs, both proofs of ``make
eco-check-equiv``, both bad logical ECO netlists, the route gate on both ECO
steps, the power table, the worst paths, the SPEF totals and the
comparison with release 1.3's layout, each with its bad cases. The
worst-path table of every check, mode and corner that this make wrote is
runs/release_1.3_paths.rst line for line below its header.

Other runs:

========================  ==================================================
Run                       Result
========================  ==================================================
``--record`` run          ``signoff run signoff/raglan_elr_eco.toml --record
                          -j 8`` on the working build at ``30a6d0b``, a
                          plain whole run with the DRC deck's extra rules:
                          SIGNOFF PASS, 30 passed (record not applicable);
                          drc 3 of 3 with 862 rules, no marker; 59 minutes,
                          the extra rules ending last. It wrote
                          runs/signoff.csv (``0613088``).
``--only equiv``          working build at ``30a6d0b``: 6 of 6 in 38 s
CI (``.ci/run``)          clean clone of ``0613088``, empty HOME: ``ci: 32
                          passed, 0 failed`` in 27 minutes
========================  ==================================================

What failed or went unchecked
-----------------------------

- The bad logical ECO netlist with an XOR on the wrong address bit ends
  with no answer at its 300 s budget, in the release run and on the working
  build, so the first proof fails on it but names no difference. The
  swapped legs end with a difference. Named resets did not change that.
- The kit's density rules were not run, because the block carries no metal
  fill. The release run leaves out the DRC deck's extra rules, as sign-off
  does for a release of over 10,000 cells; the ``--record`` run ran them.
- Sign-off's rtl check rests 106 of its 49,095 compare points on 20,000
  random cycles, among them products of interferer 0's multiplier; the
  equivalence chain through the logical ECO netlist proves those registers.
- LVS takes the kit's SRAMs as black boxes.
- The GDS differs from release 1.3's in its dates, as stated above.
- Mutant survivors are release 1.3's: 16, 28, 31 and 32 of the whole draw
  and 98 and 111 of the control draw, by the design's bench (Release 1.3).
- K2 (the reset's release through a string of 36 repair buffers, the worst
  setup path at +0.312 ns), K3 (no transition limit; data slews up to
  2.257 ns, 51 pins above 1.5 ns at the slow corner) and L3 (1,785 repair
  buffers on tie nets, 12,140 um2; 2,949 registers outside every clock gate,
  12.812 mW of the 14.542 mW that gating would save on groups with an RTL
  enable, by the release run's ``make power-area``) need a new full layout,
  which release 1.2's frozen flow does not give. They are the next
  release's work.
- The second approach for the equivalence (a synthesis of the patched RTL
  that maps the unchanged datapath as release 1.2's) was not tried, because
  the first passed.
