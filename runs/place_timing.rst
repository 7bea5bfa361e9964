Placement timing of the first full layout
=========================================

This run took the trial netlist (16 lanes, ``de65f12``) through the whole
flow of ``05fb890``: floorplan at 63%, scan replacement, a first placement,
scan stitching, timing-driven placement, repair and legal placement, then
the clock tree, global and detailed routing, fill and the GDS. It decided
that the RTL needs no timing change before routing: the target at
placement was a WNS no worse than -0.33 ns.

Placement
---------

Timing is at the slow corner with ideal clocks, the scan registers and
clock gates in place, 5% OCV and 0.2 ns of setup uncertainty.

=============================  =================
Figure                         Value
=============================  =================
WNS, clk                       +0.37 ns
TNS                            0
WNS, pclk                      +9.4 ns
Instances (with 11 macros)     111,929
Area (cells and macros)        2,760,762 um2, 65%
=============================  =================

The worst paths are all the station timebases' wrap, the one-cycle loop that
the plan names::

  Startpoint: g_station[0].u_stacker_slice.u_timebase.position[0]$_DFFE_PP0P_
  Endpoint:   g_station[0].u_stacker_slice.u_timebase.position[1]$_DFFE_PP0P_
  ...
  5.74   data arrival time       (28 cells, the position sum and the
  6.11   data required time       compare with the GRI, then the select)
  0.37   slack (MET)

The next are the station rate registers of the same slices
(``g_station[7].u_stacker_slice.rate``) and the register file's read data
(``u_regfile.response_data``), both with 0.47 ns. Recovery of the core
reset tree from ``u_core_reset_sync.second_stage`` has 1.21 ns.

Later stages
------------

===================  =========  =========  ==============================
Stage                Setup WNS  Hold WNS   Notes
===================  =========  =========  ==============================
Clock tree           +0.56 ns   +0.10 ns   insertion 1.90 ns, 876 hold buffers
Global route         +0.15 ns   +0.10 ns   -0.74 ns before repair
Final, extracted     +0.48 ns   +0.09 ns   insertion 2.02 ns
===================  =========  =========  ==============================

Hold is read at the fast corner. The worst setup path after routing is the
timebase wrap again (``g_station[7]...position[45]``); the worst hold ends
are the SRAM inputs (``u_correlator.u_kernel_ram.u_macro/A_ADDR[5]``), which
the repair held at its margin of 0.1 ns before extraction.

Global routing left 420 gcell edges over the adjusted capacity by 799
tracks, all with free tracks, so no edge overflows. Detailed routing ended
with no violation and no antenna fault; the router's own check and the
wiring check of the final database found nothing.

Not checked here
----------------

Port skew and insertion delay against the sign-off's own measure, the power
grid's drop, DRC and LVS of the GDS, and the bench on the final netlist were
not run in this record.
