Scan enable in scan capture
===========================

``scan_en`` reaches the SCE pin of every scan flip-flop and the test enable
of every clock gate (``elr_clock_gate`` on ``sg13g2_slgcp_1`` and the gates
that synthesis adds) through a buffer tree of fanout 8 at most, which
placement builds by location and the clock tree step builds again. In
release 1.0 both scan modes held ``scan_en`` constant, so no timer ever saw
this network. The capture mode of release 1.1 leaves it free and gives the
tester a budget of 0 to 10 ns after the mean register arrival of ``clk``
and of ``pclk``, with both clocks at 40 ns. Sign-off times it there, and
the project now reports it too.

All figures below are from the closure layout, layout run 8 (built from
``7270b60`` at 8 threads). Its ``5_final.def`` was copied unchanged into
the build folder, and ``make scan-enable`` ran on it at ``411efa2`` with
``THREADS=4``. Two runs gave the same figures.

The check
---------

The command is::

  make scan-enable THREADS=4

It reads ``build/flow/5_final.def`` as it stands with the kit's LEF files
and times it in one session for each corner, in the router's timer.
``make -n scan-enable`` lists only the two input tests and the two
sessions, so the target never rebuilds the layout. Each session extracts
the routed wires once with the kit's rules and scales their capacitance in
the SPEF's unit by 1.12 at the slow corner and 0.88 at the fast corner, as
sign-off does. It then reads constraints/capture.sdc with the tree built,
so that the budgets count from the registers' mean arrival. The reports go
to ``build/flow/reports/scan_enable/``.

A session fails, with a ``FAIL`` line and a non-zero exit, on any of the
following:

- a negative setup or hold slack at any test enable,
- a count of timed SE or TE pins that differs from the scan registers
  (masters with SCD) or the clock gates of the layout's netlist, for setup
  or for hold,
- a test enable without an arrival from the port, or one that the tree
  walk from the port does not reach,
- an endpoint of a ``scan_en`` path that is not an SCE pin, or a load on
  the tree that is neither a buffer nor an SCE pin,
- a missing DEF, SDC, LEF, Liberty file or extraction rules file, or a
  corner without a capacitance scale,
- a line of the endpoint report that it cannot read, and a worst path in
  full whose slack differs from the endpoint report by more than 1.5 ps.

A session that stops, crashes or runs past 900 s fails the target too.

Results
-------

Worst paths, one for each path group, are in ``slow_setup_groups.rpt`` and
the like, and the worst of them in ``slow_setup.rpt`` and the like:

======  =====  ==========  ==========================================================================  ==========
Corner  Check  Group       Endpoint (SCE)                                                              Slack (ns)
======  =====  ==========  ==========================================================================  ==========
slow    setup  path delay  ``u_apb_slave.request_data[25]$_DFFE_PP_``                                  +24.902
slow    setup  clk         ``g_station[1].u_stacker_slice.u_capture_gate.u_cell``                      +25.639
slow    setup  pclk        ``u_apb_slave.request_data[26]$_DFFE_PP_``                                  +26.672
slow    hold   clk         ``u_regfile.response_data[0]$_DFFE_PP_``                                    +1.535
slow    hold   pclk        ``u_apb_slave.request_address[9]$_DFFE_PP_``                                +2.223
fast    setup  path delay  ``u_apb_slave.request_data[26]$_DFFE_PP_``                                  +27.792
fast    setup  clk         ``g_station[1].u_stacker_slice.u_capture_gate.u_cell``                      +28.065
fast    setup  pclk        ``u_apb_slave.request_data[26]$_DFFE_PP_``                                  +28.460
fast    hold   clk         ``u_cross_rate.g_interferer[0].u_interferer.replica_read_data[5]$_DFF_P_``  +0.514
fast    hold   pclk        ``u_apb_slave.request_write$_DFFE_PP_``                                     +0.932
======  =====  ==========  ==========================================================================  ==========

The worst setup at both corners is in the path delay group. The budget
against ``clk`` also reaches the APB registers, and the capture
constraints bound every path from ``clk`` to ``pclk`` to one period. The
worst setup path at the slow corner::

  Startpoint: scan_en (input port clocked by clk)
  Endpoint: u_apb_slave.request_data[25]$_DFFE_PP_
            (rising edge-triggered flip-flop clocked by pclk)
  Path Group: path delay
  Path Type: max

  Fanout      Cap     Slew    Delay     Time   Description
  ---------------------------------------------------------------------------------
                             10.000   12.420 ^ input external delay
       5    0.584    0.910    0.000   12.420 ^ scan_en (in)
       8    0.512    0.418    1.021   13.440 ^ scan_enable_buffer_3_1/X (sg13g2_buf_8)
       7    0.264    0.217    0.487   13.927 ^ scan_enable_buffer_2_14/X (sg13g2_buf_8)
       8    0.079    0.152    0.486   14.413 ^ scan_enable_buffer_1_120/X (sg13g2_buf_4)
       8    0.057    0.190    0.302   14.715 ^ scan_enable_buffer_0_967/X (sg13g2_buf_2)
                     0.190    0.005   14.720 ^ u_apb_slave.request_data[25]$_DFFE_PP_/SCE (sg13g2_sdfrbpq_1)
                                      14.720   data arrival time

                             40.000   40.000   max_delay
                             -0.378   39.622   library setup time
                                      39.622   data required time
  ---------------------------------------------------------------------------------
                                      24.902   slack (MET)

The worst hold path is at the fast corner. Its two clock paths are cut
short here to their last pins. The budget's reference register is
``u_correlator.g_lane[12].u_lane.chain[16]``, whose clock arrives at
0.805 ns, and the capturing register sits behind a clock gate of the
cross-rate canceller, with its clock 0.41 ns later::

  Startpoint: scan_en (input port clocked by clk)
  Endpoint: u_cross_rate.g_interferer[0].u_interferer.replica_read_data[5]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk)
  Path Group: clk
  Path Type: min

  Fanout      Cap     Slew    Delay     Time   Description
  ---------------------------------------------------------------------------------
                     0.016    0.001    0.805 ^ u_correlator.g_lane[12].u_lane.chain[16]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                              0.000    0.805 v input external delay
       5    0.470    0.166    0.037    0.842 v scan_en (in)
       8    0.424    0.112    0.452    1.294 v scan_enable_buffer_3_1/X (sg13g2_buf_8)
       8    0.350    0.047    0.151    1.445 v scan_enable_buffer_2_13/X (sg13g2_buf_8)
       8    0.309    0.077    0.111    1.556 v scan_enable_buffer_1_110/X (sg13g2_buf_4)
       8    0.057    0.066    0.114    1.670 v scan_enable_buffer_0_892/X (sg13g2_buf_2)
                     0.067    0.002    1.673 v u_cross_rate.g_interferer[0].u_interferer.replica_read_data[5]$_DFF_P_/SCE (sg13g2_sdfrbpq_1)
                                       1.673   data arrival time

                     0.013    0.002    1.215 ^ u_cross_rate.g_interferer[0].u_interferer.replica_read_data[5]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                              0.050    1.265   clock uncertainty
                              0.000    1.265   clock reconvergence pessimism
                             -0.107    1.158   library hold time
                                       1.158   data required time
  ---------------------------------------------------------------------------------
                                       0.514   slack (MET)

Every endpoint was timed at both corners. Arrivals are counted from the
port's own arrival, where the budget stands, so they include the modelled
tester driver (``sg13g2_buf_4``) into the port's net:

========================================  ===================  ===================
Figure                                    Slow                 Fast
========================================  ===================  ===================
SE pins timed (scan registers)            15,414 of 15,414     15,414 of 15,414
TE pins timed (clock gates)               260 of 260           260 of 260
Setup slack over all endpoints            +24.902 to +26.996   +27.792 to +28.736
Hold slack over all endpoints             +1.535 to +3.140     +0.514 to +1.307
Late arrival after the port               2.244 to 3.615 ns    0.930 to 1.483 ns
Early arrival after the port              1.833 to 2.911 ns    0.782 to 1.231 ns
Late arrival spread                       1.370 ns             0.552 ns
Slew at the port                          0.910 ns             0.231 ns
========================================  ===================  ===================

The latest test enable at both corners is
``g_station[1].u_stacker_slice.sample_first$_DFFE_PP0P_``.

The tree's levels are counted from the port. The flow's buffer names count
from the leaves, so level 1 holds ``scan_enable_buffer_3_*``:

=====  =======  ================  ======  ================
Level  Buffers  Cell              Fanout  Driven by
=====  =======  ================  ======  ================
port   -        -                 4       tester
1      4        ``sg13g2_buf_8``  7 to 8  port
2      31       ``sg13g2_buf_8``  7 to 8  level 1
3      245      ``sg13g2_buf_4``  8       level 2
4      1,960    ``sg13g2_buf_2``  7 to 8  level 3
=====  =======  ================  ======  ================

Every one of the 15,674 test enables hangs below level 4, so every path
passes exactly four buffers. The port's net also carries one antenna diode,
which the fanout leaves out.

==================================  ===========  ==========================
Figure                              Release 1.0  Capture mode, layout run 8
==================================  ===========  ==========================
Modes that time ``scan_en``         none         capture
Test enables timed                  0            15,674
Worst setup slack, slow             -            +24.902 ns
Worst hold slack, fast              -            +0.514 ns
==================================  ===========  ==========================

Agreement with other timers
---------------------------

OpenSTA read the final netlist of run 8 with the SPEF that each session
wrote and the same constraints. It found the same worst path of every
group and agreed within 2 ps at both corners (slow clk setup +25.641 ns,
slow clk hold +1.536 ns, fast hold +0.514 ns). Sign-off's slack check on
the same layout (``signoff run --only slack``, 57 of 57 items passed)
reported the capture mode's worst setup from ``scan_en`` as +24.895 ns at
the slow corner and +27.785 ns at the fast corner, on the same registers,
7 ps below ours. Each of our sessions chooses the budgets' reference
register at its own corner, and sign-off chose others. Sign-off's hold
figures for capture name paths into SCD pins (+0.078 ns at the fast
corner), so they do not show the ``scan_en`` hold margin.

How the check was seen to fail
------------------------------

With the leaf buffer ``scan_enable_buffer_0_0`` removed from the layout
(``make build/cases/scan_enable_cut.def``, tests/cases/scan_enable_cut.tcl,
then ``SCAN_ENABLE_DEF=build/cases/scan_enable_cut.def``), both corners
failed::

  FAIL setup timed at 15406 of 15414 scan enables and 260 of 260 clock gate test enables
  FAIL hold timed at 15406 of 15414 scan enables and 260 of 260 clock gate test enables
  FAIL 15666 of 15674 test enables have an arrival from scan_en
  FAIL the tree reaches 15666 of 15674 test enables
  scan_enable: 4 faults at the slow corner in build/cases/scan_enable_cut.def

With ``SCAN_ENABLE_SDC=constraints/shift.sdc``, which holds ``scan_en`` at
1, nothing is timed and the check fails::

  scan_enable: build/cases/scan_enable_held/slow_setup_endpoints.rpt: No paths found.
  FAIL setup timed at 0 of 15414 scan enables and 0 of 260 clock gate test enables
  FAIL no setup path from scan_en at the slow corner
  FAIL 0 of 15674 test enables have an arrival from scan_en
  FAIL no setup path can be read from build/cases/scan_enable_held/slow_setup_groups.rpt

With the tester's changes moved outside the budget, 38 ns after an edge
and 3 ns before it (tests/cases/scan_enable_outside_budget.sdc)::

  FAIL 15674 test enables miss setup at the slow corner, the worst by 3.098 ns at u_apb_slave.request_data[25]$_DFFE_PP_/SCE
  FAIL 15674 test enables miss hold at the fast corner, the worst by 2.486 ns at u_cross_rate.g_interferer[0].u_interferer.replica_read_data[5]$_DFF_P_/SCE

Missing inputs failed too. ``SCAN_ENABLE_DEF=build/flow/none.def`` stopped
the target with ``scan-enable: build/flow/none.def is missing``,
``SCAN_ENABLE_CORNERS=typical`` failed with ``FAIL no Liberty for the
typical corner`` and ``FAIL capacitance scale '' is no positive number``,
and ``FLOW_RCX_RULES=build/none.rules`` with ``FAIL build/none.rules is
missing``. For the report parsing, a copy of the script that asked the
timer for its short path format instead of the endpoint format failed
with ``FAIL 156740 lines of .../slow_setup_endpoints.rpt cannot be read``,
and then on the counts.

What failed or went unchecked
-----------------------------

- The sessions run in the router's timer with its default for gate inputs
  that carry one signal. ``scan_en`` never meets two inputs of one cell, so
  this cannot change a figure here, and OpenSTA agreed within 2 ps.
- The fast corner's hold margin of +0.514 ns is the figure that limits the
  budget. Its endpoint sits behind a clock gate, whose clock arrives 0.41 ns
  after the reference register's.
- The port's net carries 0.584 pF at the slow corner, and the modelled
  tester driver gives it a slew of 0.910 ns, within the library's limit of
  2.5 ns. The tree has no buffer at the port, so the tester drives the wire
  to the four level 1 buffers directly.
- The check does not judge the tree's shape or fanout limit, which the
  floorplan check covers. It reads the final layout only.
- ``make scan-enable`` runs in neither ``make ci`` nor ``make signoff``.
- The unreadable-report case was shown with an altered copy of the script,
  not with an input, because the timer gave no other shape of endpoint
  report on any input tried.
- The build folder's layout was also rebuilt once from the branch's base,
  at 8 threads. Its ``5_final.def`` is byte for byte the delivered one
  (SHA-256 ``5fa43574b3b1...``), so every figure above is of run 8.

For the integration notes
-------------------------

In scan capture the tester may change ``scan_en`` from 0 to 10 ns after
the mean register clock arrival of either clock, a quarter of the 40 ns
capture period, and the block is timed against that budget at both
corners. On the closure layout (layout run 8) the buffer tree reaches all
15,414 scan flip-flops and 260 clock gates 2.2 to 3.6 ns after the port at
the slow corner and 0.8 to 1.5 ns at the fast corner, with at least
+24.9 ns of setup slack and +0.51 ns of hold slack.

Release 1.1 layouts
-------------------

From layout run 9 on, the flow times capture in every stage, so the
repairs see the ``scan_en`` network as well. On run 9 they stacked two
inverter pairs and a hold buffer on the pin's net, the one net of the
network that they could touch, and the floorplan check failed on its depth
of nine buffers. From run 10 the flow's own step puts a buffer beside the
pin and keeps the pin's net from repairs, so the network is that buffer and
the four levels of the tree. ``make scan-enable`` at 4 threads on the
builds of both:

=================================  ====================  ====================  ====================
Figure                             Run 8                 Run 9                 Run 10
=================================  ====================  ====================  ====================
Test enables timed                 15,414 SE, 260 TE     15,414 SE, 264 TE     15,414 SE, 264 TE
Buffers deep                       4                     9                     5
Worst setup, slow                  +24.902 ns            +25.958 ns            +25.690 ns
Worst hold, fast                   +0.514 ns             +0.465 ns             +0.551 ns
Worst hold, slow                   +1.535 ns             +1.217 ns             +1.341 ns
Arrival after the port, slow late  2.244 to 3.615 ns     1.497 to 2.883 ns     1.780 to 2.944 ns
Arrival after the port, fast late  0.930 to 1.483 ns     0.622 to 1.256 ns     0.767 to 1.251 ns
Port slew, slow                    0.910 ns              0.060 ns              0.054 ns
=================================  ====================  ====================  ====================
