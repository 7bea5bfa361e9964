Hand-off views
==============

The views are written from the final database of layout run 7, rebuilt at
``b809cba`` with 8 threads, by ``make views`` of ``918385e`` with 4
threads. Each view has its own session of the router and its own check, and
the whole set took 7 minutes. The earlier views rule of the same layout gave
the "before" column below, and its files were kept as bad inputs for the
checks.

Faults of the earlier rule
--------------------------

The aim at sign-off is kept in the final database, so every view session
carried it, even one that never asked for it (the router's messages are in
Tools, Views). The Liberty sessions also sourced the flow's setup, which
sets the aim again. A model written so reads the ports up to 1.41 ns more
pessimistically than flat timing does. Each session now ends the aim right
after reading the database.

The Liberty sessions timed the block on the flow's own quick extraction at
nominal RC, not on sign-off's corners, and the only SPEF view was the slow
one at nominal RC. The flow's wire values had also replaced the cut layers'
resistance in the database (2 ohms for Via1 to Via4, where the kit's LEF
gives 20), so that SPEF carried a tenth of the via resistance. Each corner
now has its own SPEF, with the kit's via resistance and sign-off's factor on
the capacitance (1.12 at slow, 0.88 at fast), and each Liberty session reads
its corner's SPEF.

The SDC's port drivers were to be cancelled by ``set_drive 0``, which the
timer refused while a driving cell held the port. The timing
sessions now read a copy of the SDC without ``set_driving_cell``. With this
router the drivers changed no arc: a model written with them is the same
file. They stay out, since sign-off's notes on tool traps record a timer
that counted them.

One session wrote the abstract, the netlist, the SPEF and the mission SDC
together, and extracted the layout twice. The abstract was written without
``-bloat_occupied_layers`` and left most of each layer open, while its
blockages overlapped every pin. The abstract now blocks each used layer over
the whole die, and ``flow/lef_obstructions.py`` cuts each pin out of its own
layer with the layer's minimum spacing around it (0.21 um on Metal3 and
Metal4, 1.64 um on TopMetal1). The only netlist held the fill, and none was
written without it. The mode SDCs chose their reference registers with no
parasitics read; they now read the slow SPEF first.

Results
-------

=====================================  =========================  =========================
Figure                                 Before                     After
=====================================  =========================  =========================
Sessions, view files                   4, 8                       8, 10
Views checked                          none                       all
Liberty against flat, slow             -0.850 ns, 984 over 20 ps  -0.008 ns
Liberty against flat, fast             -0.569 ns, 977 over 20 ps  -0.002 ns
``clk`` latest sink, slow (Liberty)    1.90 ns                    2.07 ns
``clk`` latest sink, fast (Liberty)    0.85 ns                    0.94 ns
SPEF corners                           slow, nominal              slow x1.12, fast x0.88
Wire capacitance, slow                 985 pF                     1,103 pF
Resistance summed over the SPEF        4.9 Mohm                   22.5 Mohm
Open area, Metal1 to TopMetal1         0.23 to 3.77 mm2           0
Pin shapes under a blockage            308 of 310                 0
Netlists                               with fill                  with and without
=====================================  =========================  =========================

The Liberty rows compare each port's worst slack, per edge and check, with
zero port delays, an ideal input edge and a 10 fF load, against the final
netlist timed flat with its SPEF in OpenSTA: 1,006 figures at each corner,
the clock tree arcs included. The worst differences after the fix are on
``apb_pwrite``'s hold. Each cause alone fails the check. With the aim kept
and the drivers left out::

  slow: 1006 figures compared, worst difference -1.4115 ns (apb_psel rise max)
  check_views_timing: slow model: 986 faults

With the flow's extraction in place of the SPEF, and no aim::

  slow: 1006 figures compared, worst difference +0.2633 ns (scan_out[1] fall max)
  check_views_timing: slow model: 807 faults

The setup and hold arcs of the inputs hold the SDC's 5% OCV derate, and the
clock-to-output and clock tree arcs hold none: the views agree with flat
timing only when the chip's 5% cell delay derate is applied to them, and
leaving the derate out of the session moved the inputs by up to 0.16 ns.

The router's extraction reads 3.0% more capacitance than sign-off's of the
same layout at the same corner (984.7 pF against 956.1 pF at nominal RC),
with the same resistance within 0.4%.

Checks and how they fail
------------------------

Each check is part of its view's rule, and a failure removes the view. The
checks are ``scripts/check_views_netlist.py``, ``check_views_abstract.py``,
``check_views_timing.tcl`` (SPEF and Liberty) and ``check_views_sdc.tcl``.
Each was run once by hand, as its rule runs it, with a bad file in place of
the view:

.. list-table::
   :header-rows: 1

   * - view
     - bad input
     - result
   * - GDS, ``cmp``
     - GDS cut at 100 MB
     - ``cmp: EOF on short.gds after byte 100000000``
   * - netlists
     - synthesized netlist as both
     - 3 faults: no physical-only cell, plain registers ``sg13g2_dfrbpq_1``, no scan flip-flop
   * - netlists
     - logic netlist as both
     - 1 fault: no physical-only cell
   * - abstract
     - the earlier abstract
     - 9 faults: ``Metal1: 229887.8 um2 left open``, ...
   * - abstract
     - abstract before the cut-outs
     - 3 faults: ``Metal3: blockages come within 0.21 um of 135 pin shapes``, ...
   * - abstract
     - ``fe_sample_0[0]`` moved 10 um
     - 5 faults: no pin shape of the GDS, label in no shape of the pin, ...
   * - SPEF
     - the earlier SPEF
     - ``has no capacitance unit of 1.12 PF``
   * - SPEF
     - SPEF without one net
     - ``1 drivers have no parasitics``
   * - Liberty
     - the earlier slow and fast Liberty
     - 984 and 977 faults, worst -0.850 and -0.569 ns
   * - Liberty
     - slow Liberty at the fast corner
     - 1,005 faults, worst -2.186 ns
   * - SDC
     - shift view as the mission view
     - 519 faults, such as ``create_clock -name clk -period 6.6660`` only in func.sdc
   * - every check
     - missing Liberty, GDS or SDC
     - ``is missing``, or KLayout's ``Unable to open file``

The abstract check compares every LEF rectangle with the pin shapes of the
GDS, each signal pin's label with its shapes, and the LEF's pins with the
netlist's ports. Only one strap of each supply carries a label in the GDS,
so the check traces the 52 TopMetal1 straps through TopVia1 and the Metal5
grid to their labelled nets. The SDC check reads the source SDC and the view
into OpenSTA, writes both back, and compares them line by line, with the
reference pins taken out and checked apart as register clock pins.

Not checked
-----------

- The timing check compares one point of each table (an ideal edge and
  10 fF), not the tables' slopes.
- The Liberty views model the mission mode alone. They leave out the
  exceptions with ``-to``, which only bound paths between the block's own
  clocks.
- The reference registers of the SDC views (chosen at slow) differ from the
  ones that sign-off chose at each corner of run 7; the effect on the
  budgets was not measured.
- The abstract has not been read by a chip's router.
- The Liberty area is the sum of the cells' areas (4,016,702 um2), not the
  die's.
- The GDS merge ends with ``raise SystemExit`` and a message when a cell
  lacks its layout, and KLayout exits with status 0 on such an exit (seen
  with a two-line script), so the GDS stage would not stop there. The
  Makefile's GDS rule now removes the old GDS first and fails unless the new
  one is written with the script's closing line; the merge without the
  SRAMs' GDS then failed.
- The views rule was run with the layout stages taken as built
  (``make -o``), because the base build's stamps hold 8 threads.

Closure layout
--------------

On the closure layout the slow timing view failed its check on two figures
of ``apb_psel``::

  FAIL apb_psel fall min: model 0.542 ns, flat 0.582 ns, off by -0.039 ns
  slow: 1006 figures compared, worst difference -0.0395 ns (apb_psel fall min)

The flat path runs from ``apb_psel`` through an AND gate into an
``sg13g2_a22oi_1`` that takes the same signal on two inputs. The router's
timer times such inputs as switching together by default and gave the
gate's rising edge 0.075 ns, where OpenSTA, which the flat check and
sign-off use, gives 0.108 ns one input at a time. The timing sessions now
time the inputs one by one, through a hook of the view sessions alone, so
that the layout's stages are untouched. ``make views`` on the same database
then passed every check, the models within 2.8 ps of flat timing at the slow
corner and 1.6 ps at the fast one.

In the release run's ``make signoff`` (``89274b9``, run 8) every view passed
its check: the models within 3.3 ps of flat timing at the slow corner and
1.9 ps at the fast one, over 1,006 figures each.
