Sign-off's rtl check on the correlator's lane-control copies
============================================================

The whole sign-off run of layout run 6 (Whole sign-off runs) failed its rtl
check on 4,688 of 15,414 registers, all in the correlator lanes. That record
took the clock-tree step's copied clock gates as the likely cause. A closer
reading does not bear that out, and points at how the check names the RTL's
registers.

What was read
-------------

- The check's own script and log, which the sign-off run keeps in its output
  folder: it reads the RTL and builds its view with process, flatten and
  memory steps, then pairs the view's registers with the netlist's by name.
- The RTL: the correlator keeps its lane controls in copies, one for each
  group of four lanes (``shift_copy``, ``reload_copy``, ``shadow_copy``,
  ``pipe_copy``, ``channel_copy``, ``tap_copy``, ``first_copy``,
  ``load_copy``, ``unload_copy``), each an unpacked array with ``COPIES``
  elements. Lane *n* reads element *n*/4. Every element is loaded with the
  same value and reset alike.
- The synthesized netlist and the final netlist: element *i* is named
  ``u_correlator.shift_copy[i]``, and lane 0's chain clock gate takes its
  enable from ``shift_copy[0]``, as the RTL says.

Diagnosis
---------

The check's view turns each of these one-bit unpacked arrays into a packed
vector whose bit ``COPIES-1-i`` holds element *i*. (An earlier version of
this record said that lane 0's gate reads ``shift_copy[1]`` there. With 16
lanes ``COPIES`` is 4, and the check's view, read below, shows bit 3.) Pairing by name then sets the view's element 1
against the netlist's element 0. Since the copies hold the same value only by
induction over the reset state, a comparison of next-state functions over
paired registers sees every register fed by a copy as different: the chain,
shadow, product, carry-save, accumulator and result registers of every lane,
which is the set that failed. The check also leaves 647 registers undecided
(run 7): the stacker slices' timebase positions, rates and ``armed`` flags,
and the products, accumulators and timebases of the notch bank and the
interferers. Those are not explained by this, and stand open with the
rest.

The naming is the check's: the RTL indexes the arrays from 0, and the
synthesized and final netlists keep that index. The RTL is legal and frozen,
and changing its array declarations to suit the check's naming would be a
change made for the tool only, so the RTL stays as it is.

What stands in
--------------

The equivalence checker proves the final netlist equal to the RTL in two
steps that chain (``make equiv``): the RTL against the synthesized netlist,
with registers matched by behaviour, then the synthesized netlist against the
final one, register by register. The two proofs cover every register, the
lanes and the stacker slices included. The item stays
open in signoff/pending with a reason that starts with ``tool:``, and every
whole sign-off run takes the check again.

Figures
-------

- Run 6, whole sign-off run: rtl check 5 of 6 items passed, 4,688 of 15,414
  registers differ, 4,205 s.
- Run 6, ``make equiv``: the final netlist equal to the RTL.
- Run 7, whole sign-off run (layout of ``2b282b8``, which ``cda3aec``
  rebuilds byte for byte): rtl check 5 of 6 items
  passed, the same 4,688 lane registers differ (768 chain, 720 shadow, 640
  each of result, product, carry-save sum and carry, and accumulator bits),
  647 undecided, 1,938 s. ``make equiv`` proves the final netlist of run 7
  equal to the RTL.

The check alone on run 7
------------------------

We ran the check alone on the layout of run 7, rebuilt from ``b809cba``
(``signoff run --only rtl``, 497 s, 4 cores). It failed as in the whole
runs, with the same 4,688 differing and 647 undecided registers. Its folder
keeps the script that builds its view of the RTL (``read_slang`` of the
sources, ``proc``, ``flatten`` and the technology mapping), but not the
view. Run again by its command file with only the output path changed, the
script wrote the view as JSON. In it each one-bit copy array is one 4-bit
vector, and the lanes' control inputs share their bits as follows:

=====================================  ===================================
View net                               Same bit as
=====================================  ===================================
``g_lane[0..3].u_lane.chain_shift``    ``shift_copy`` bit 3
``g_lane[4..7].u_lane.chain_shift``    ``shift_copy`` bit 2
``g_lane[8..11].u_lane.chain_shift``   ``shift_copy`` bit 1
``g_lane[12..15].u_lane.chain_shift``  ``shift_copy`` bit 0
``g_lane[0..3].u_lane.shadow_load``    ``shadow_copy`` bit 3
``g_lane[12..15].u_lane.shadow_load``  ``shadow_copy`` bit 0
``g_lane[0].u_lane.pipe_enable``       ``pipe_copy`` bit 3
``g_lane[12].u_lane.pipe_enable``      ``pipe_copy`` bit 0
=====================================  ===================================

The final netlist of the same run gives lane 0 element 0, as the RTL does::

  sg13g2_slgcp_1 \u_correlator.g_lane[0].u_lane.u_chain_gate.u_cell  (.GATE(\u_correlator.shift_copy[0] ),
  sg13g2_sdfrbpq_1 \u_correlator.shift_copy[0]$_DFF_PP0_  (.Q(\u_correlator.shift_copy[0] ),

So the view's lane group *g* reads bit 3-*g*, and the check pairs it with
the netlist's element 3-*g*, which feeds the other end of the array. Every
lane reads a different copy in the two designs, and each of its registers
fed by a copy differs. The counts in points.txt agree with a swap in every
lane once the lanes' widths are counted: 768 chain bits (16 lanes of 48),
640 bits each of result, product, carry-save sum and carry and accumulator
(16 lanes of 40), and 720 shadow bits. The shadow is 15 lanes of 48, not 16,
because lane 0's shadow output is read by nothing, so synthesis removes its
48 registers and the check has nothing to pair there.

The multi-bit copy ``tap_copy`` keeps one vector for each element in the
view (``tap_copy[0]`` to ``tap_copy[3]``), so only the one-bit arrays are
turned about.

Fix at the cause
----------------

The copies are now declared as packed vectors, ``logic [COPIES-1:0]
shift_copy`` and the like, and ``logic [COPIES-1:0][TAP_BITS-1:0]
tap_copy``, so that element *i* is bit *i* for every reader. Function, reset,
clock and keep attributes are as before, and synthesis gives the same 15,414
registers, the copies named ``shift_copy[0]`` to ``shift_copy[3]`` as before
and ``tap_copy[0]`` to ``tap_copy[63]`` in place of ``tap_copy[0][0]`` to
``tap_copy[3][15]``. The RTL of the freeze changes for this reason alone.

Result on the recoded RTL
-------------------------

The layout was rebuilt from ``3b33b4b`` (8 threads) and the check run alone
again (``signoff run --only rtl``, 496 s, 4 cores)::

  PASS  rtl          7 of 7 items passed, 496 s
        note: not a full proof: 623 of 49095 compare points rest on 20000 random cycles (g_station[0].u_stacker_slice.armed, ...)

  registers pass 14791 of 15414 registers' next states proved equal to the RTL
  random    pass 0 differences from the RTL in 64 random runs of 20000 cycles

Every lane register is now proved. The check does not fail the registers
that it leaves undecided: it rests them on its 64 random runs of 20,000
cycles and says so in a note. Of the 647 of run 7, 623 remain on this
netlist, all in wide arithmetic whose next state the proof engine does not
settle by itself:

==========================================================  =====
Registers                                                   Count
==========================================================  =====
Stacker slices' timebase positions and boundary flags       356
Stacker slices' rates                                       111
Interferers' timebase positions and boundary flags          40
Interferers' products                                       56
Notch bank products and section inputs                      58
Stacker slices' ``armed`` flags                             2
==========================================================  =====

The equivalence checker proves all of them, with the rest of the final
netlist, against the RTL (``make equiv``, both steps EQUIVALENT on the same
layout). The ``tool:`` row for the rtl check is removed from signoff/pending,
since nothing fails under it.
