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

Release 1.1
-----------

Release 1.1 adds the scan capture mode, and with it a third SDC view,
``raglan_elr_capture.sdc``, written and checked as the other two are. The
timing check now compares the Liberty views with flat timing at nine points
of their tables instead of one: every input, the clocks included, takes a
slew of 0, 0.3 and 1 ns, and every output a load of 10, 60 and 200 fF. The
middle and far points lie between the tables' index values, so the model's
interpolation is judged as well. The clock tree arcs are read from the
model's tables at the same slews.

We ran ``make views`` of ``d11d22e`` with 8 threads on a copy of the release
build of layout run 8 (``7270b60``), with the layout stages' stamps checked
unchanged first. Every view passed its check, and every view but the new one
came out byte for byte as in the release run. The whole set took 19 minutes,
against about 5 before, because flat timing now takes 8 minutes a corner.

Worst difference of the model from flat timing, in ps, at each point:

=========  ======  ============  =============  ============  =============
Slew (ns)  Load    Inputs, slow  Outputs, slow  Inputs, fast  Outputs, fast
=========  ======  ============  =============  ============  =============
0          10 fF   -0.8          -3.3           -1.6          -1.9
0.3        10 fF   +2.3          -2.9           -1.8          -1.6
1.0        10 fF   -1.3          -3.0           -1.5          -1.8
0          60 fF   -0.8          -3.9           -1.6          -1.7
0.3        60 fF   +2.3          -3.5           -1.8          -1.4
1.0        60 fF   -1.3          -3.5           -1.5          -1.6
0          200 fF  -0.8          -6.4           -1.6          +7.0
0.3        200 fF  +2.3          -6.8           -1.8          +7.3
1.0        200 fF  -1.3          -6.8           -1.5          +7.1
=========  ======  ============  =============  ============  =============

The clock tree arcs agree within 0.6 ps at every point. The worst figures
at 200 fF are on the scan and APB outputs::

  slow: 9054 figures compared at 9 points, worst difference -0.0068 ns (1.0 ns 200 fF, scan_out[11] fall min)
  fast: 9054 figures compared at 9 points, worst difference +0.0073 ns (0.3 ns 200 fF, apb_prdata[3] fall max)

===============================  ===========  ====================
Figure                           Release 1.0  Release 1.1
===============================  ===========  ====================
SDC views                        func, shift  func, shift, capture
Table points compared            1            9
Figures compared at each corner  1,006        9,054
Liberty against flat, slow       -3.3 ps      -6.8 ps
Liberty against flat, fast       -1.9 ps      +7.3 ps
``make views``, 8 threads        about 5 min  19 min
===============================  ===========  ====================

Flat timing takes one session for each load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A first version timed all nine points in one flat session and failed 3,100
figures at the slow corner, all of them outputs, up to 0.29 ns. At the
ideal point, where the one-point check had passed, ``meas_data[83]`` read a
slack of 3.6545 ns, with no port load in its net's 11.3 fF, against
3.5958 ns when the load was set before the first timing. Once OpenSTA has
timed the design, a ``set_load`` on a port with parasitics is not seen in
full: a load of 10 fF set after 60 fF gave exactly the 60 fF figures. The
flat side now sets its load before anything is timed, one session a load,
and changes only the slew within a session. Four output slacks from
sessions that set a slew of 1 ns before the first timing equal the new
tables at 60 and 200 fF to 0.1 ps. The model, which has no parasitics,
takes all loads in one session and agreed with those fresh sessions within
4 ps.

How the new checks fail
~~~~~~~~~~~~~~~~~~~~~~~

Each bad input was given to the check as its rule runs it, at the slow
corner.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - Liberty, one point (release 1.0)
     - slow view with 40 ps added to ``apb_psel``'s setup and hold tables wherever neither edge is ideal
     - passed, worst -3.3 ps
   * - Liberty, nine points
     - the same view
     - 24 faults, such as ``0.3 ns 10 fF, apb_psel rise max: model 18.188 ns, flat 18.229 ns, off by -0.041 ns``
   * - Liberty, one point (release 1.0)
     - slow view with 40 ps added to ``meas_data[88]``'s delay tables at 180 and 300 fF
     - passed, worst -3.3 ps
   * - Liberty, nine points
     - the same view
     - 12 faults, all at 200 fF, worst -43 ps
   * - Liberty, nine points
     - flat table of 200 fF missing
     - ``flat_200fF.tsv is missing``
   * - Liberty, nine points
     - flat table of 60 fF with a line cut short and one removed
     - 5 faults: an unreadable line, two counts that differ, two figures missing
   * - SDC, capture
     - shift view as the capture view
     - 5 faults: the four input delays of ``scan_en`` only in capture.sdc, ``set_case_analysis 1`` on ``scan_en`` only in the view

Not checked
~~~~~~~~~~~

- Each point gives every input the same slew, clocks and data alike. A
  sharp clock with slow data, or the reverse, was not compared, nor slews
  above 1 ns or loads above 200 fF.
- Both sides are timed by OpenSTA, so a fault that the timer itself makes
  in both is not seen.
- The capture SDC view is checked against constraints/capture.sdc line by
  line. It was not timed here, and no Liberty view models shift or capture.
- ``make views`` ran with the layout taken from the release build, and at 8
  threads because that build's stamps hold 8. The merged GDS of that build
  was given a new date, so that the GDS rule, whose script is newer in this
  checkout, would not merge it again.

Release 1.1 views of layout run 10
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release run of release 1.1 (``make signoff`` at ``0617eb0``, layout
run 10) wrote every view from the signed-off database and every check
passed. The Liberty views agreed with flat timing within 6.7 ps at the slow
corner and 7.2 ps at the fast corner, 9,054 figures at each, both worst at
0.3 ns and 200 fF on ``apb_prdata[22]``. The SDC views of func, shift and
capture compared 807, 806 and 809 lines with their sources, and the scan
chain table traced 16 chains and 15,414 registers with no lockup latch.
