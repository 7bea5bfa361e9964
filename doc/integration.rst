Integration notes
=================

Raglan-ELR is handed over as one hard block, ``raglan_elr``, of 2,617.44 x 1,644.30 um (4.30 mm2), long west to east. Its signal pins stand on the west, east and north edges, and its supply pins are TopMetal1 straps over the whole block. TopMetal2 is left free for the chip's grid and wires. The outline is fixed at RTL freeze.

The figures below come from the layout of release 1.3, which is release 1.2's routed database (layout run 14) with the SRAM test bypass added by an ECO (Release 1.3). Release 1.3.1 delivers the same layout, whose final DEF the ECO stage writes again byte for byte, with the logical ECO netlist as its synthesized netlist (Release 1.3.1). Those marked "sign-off" are from sign-off's record run on that layout, and the IR drop from a sign-off run of its own on the same layout. Those marked "views" were measured on the views that ``make views`` wrote from the ECO's final database (Hand-off views). The port budgets and the test-pin windows were timed on those views by ``make port-table`` and ``make test-windows``, and the project's clock, scan-enable and SRAM cone checks were run on the same layout. Where a figure still comes from an older layout, it names its run.

Views
-----

``make views`` writes every view from the final database into ``build/views/``, or ``build/eco/views/`` for the ECO's database, each in a session of its own and each timing view with a single corner loaded. A view stands only once its check has passed, and a failed check removes it.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - check
   * - layout, as sign-off reads it
     - ``raglan_elr.gds``
     - same bytes as the merged GDS of the flow
   * - abstract
     - ``raglan_elr.lef``
     - pins, layers and places against the GDS and the netlist, supply straps traced to their nets, blockages over every used layer
   * - netlist with fill, antenna diodes and all other cells
     - ``raglan_elr.v``
     - the same instances as the logic netlist plus the physical-only cells
   * - logic netlist, without physical-only cells
     - ``raglan_elr_logic.v``
     - no fill or diode left, every register a scan flip-flop
   * - parasitics, slow corner with maximum RC
     - ``raglan_elr_slow.spef``
     - every driver annotated, capacitance scaled by 1.12
   * - parasitics, fast corner with minimum RC
     - ``raglan_elr_fast.spef``
     - every driver annotated, capacitance scaled by 0.88
   * - timing, slow corner (1.08 V, 125 C)
     - ``raglan_elr_slow.lib``
     - every port's arcs and the clock tree against flat timing at nine slew and load points, within 20 ps
   * - timing, fast corner (1.32 V, -40 C)
     - ``raglan_elr_fast.lib``
     - as the slow view
   * - constraints, mission mode
     - ``raglan_elr_func.sdc``
     - the same constraints as the SDC that sign-off reads
   * - constraints, scan shift
     - ``raglan_elr_shift.sdc``
     - as the mission mode
   * - constraints, scan capture
     - ``raglan_elr_capture.sdc``
     - as the mission mode
   * - scan chain description
     - ``raglan_elr_scan_chains.txt``
     - traced from ``scan_in`` to ``scan_out`` on the final layout: every scan register on one chain, no clock change without a lockup latch

The SPEF files belong to ``raglan_elr.v``, whose antenna diodes they name. The netlists are scan-inserted and identical but for the fill, taps and antenna diodes.

The delivered netlist is the ECO's final netlist. Its logic was compared with the RTL in three steps, each with ``scan_en`` at 0, ``scan_mode`` free and the scan outputs left out:

- the patched RTL against the logical ECO netlist, which is release 1.2's synthesized netlist with the bypass muxes and XOR gates added and every other cell as that synthesis left it: equivalent, by the project's equivalence tool with registers matched by behaviour (``make eco-check-equiv``, first job);
- the logical ECO netlist against the final netlist: equivalent register by register, by sign-off's equiv (15,414 of 15,414 registers, 135 outputs and 2,718 macro inputs) and by the second job of ``make eco-check-equiv``;
- the patched RTL against the final netlist, by sign-off's rtl: passed, with the note "not a full proof: 106 of 49095 compare points rest on 20000 random cycles"; among those points are products of interferer 0's multiplier and timebase positions.

The figures are from sign-off's release run of release 1.3.1, whose layout is release 1.3's (Release 1.3.1).

Pins
----

Signal pins are 0.20 um wide and reach 0.72 um into the die from its edge. The LEF carries each pin's antenna areas.

Release 1.3 keeps release 1.2's pins and abstract. The LEF written from the ECO's final database differs from the one written from run 14's only in the antenna figures of ``scan_mode``, whose net now reaches the bypass's select tree (gate area 1.63 um2 on Metal4, 0.18 um2 before). The two files were compared line by line (``make views`` on each database), and sign-off's frozen check finds no change of port, pin, pin order or outline.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - span (um from the south-west corner)
     - pins
   * - west
     - Metal3
     - y 867.3 to 971.5
     - ``fe_valid``, ``fe_sample_0``, ``fe_sample_1``, ``fe_blank``, ``fe_gain_step``
   * - east
     - Metal3
     - y 672.4 to 771.5
     - ``meas_valid``, ``meas_ready``, ``meas_data``
   * - north
     - Metal4
     - x 1,301.3 to 1,500.0
     - ``clk`` (x 1,308.5, the middle of the edge), ``pclk``, ``rst_n``, ``presetn``, ``apb_*``, ``scan_*``
   * - all
     - TopMetal1
     - the whole height
     - ``VDD``, ``VSS``

The spans are those of the pin centres in release 1.3's abstract. The abstract blocks Metal1 to TopMetal1 over the whole die, except for a cut-out of the layer's minimum spacing around each pin, so that the chip's wires reach the pins from outside the block. Signals use Metal2 to Metal5 inside the block.

Clocks
------

``clk`` and ``pclk`` are asynchronous to each other. A clock's insertion delay is the latest rising edge at any of its register or SRAM clock pins, as the clock-tree check (``make check-clock-tree``) reads it on the final layout of release 1.3. The check times one corner a session with sign-off's parasitics (the kit's via resistances and the corner's capacitance), without OCV derates, and counts from the clock edge at the input of the ``sg13g2_buf_4`` that the mission-mode SDC puts at the clock pin. The earliest sinks of ``clk`` are the SRAMs, which the tree drives 0.8 ns ahead of the registers' mean at the slow corner, by design (Raglan-ELR plan, SRAM clock latency). On release 1.3's layout the eleven SRAMs arrive 0.762 to 0.890 ns before the registers' mean of 2.070 ns at the slow corner, inside the check's band of 0.7 to 0.9 ns, and 0.301 to 0.365 ns before the mean of 0.886 ns at the fast corner.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - insertion delay, slow (ns)
     - insertion delay, fast (ns)
     - earliest to latest sink, slow (ns)
     - earliest to latest sink, fast (ns)
   * - ``clk``
     - 6.666 ns
     - 2.354
     - 1.053
     - 1.180 to 2.354
     - 0.521 to 1.053
   * - ``pclk``
     - 20 ns
     - 0.515
     - 0.215
     - 0.506 to 0.515
     - 0.209 to 0.215

The sink ranges are from the same check's log, and the earliest ``clk`` sink at each corner is the kernel SRAM (``make check-clock-tree`` on release 1.3's layout). The registers alone span 1.895 to 2.354 ns at the slow corner and 0.786 to 1.053 ns at the fast corner.

The chip's timing reads the clock tree arcs of the Liberty views instead. These are timed on the SPEF views, which carry the same parasitics as the check, but from an ideal edge at the pin, without the SDC's driver and without derate. On release 1.3's views, at the first entry of their tables the rising-edge arcs run from 1.117 to 2.291 ns for ``clk`` and from 0.392 to 0.401 ns for ``pclk`` at the slow corner, and from 0.500 to 1.032 ns and 0.175 to 0.181 ns at the fast corner (``make liberty-figures``). Both ends of each range are earlier than the check's figures by the same amount, the delay of that driver, which is 0.063 ns for ``clk`` and 0.114 ns for ``pclk`` at the slow corner and 0.021 and 0.034 ns at the fast corner. The 3.0 ns limit is judged on the check's figure. Chip integration should balance the tree against the Liberty arcs, with its own driver at the pin. The port budgets count from the registers' mean arrival on the SPEF views, which is given with the port tables (Port budgets).

Timing views
------------

Each Liberty view is written with its own corner and SPEF alone, without the flow's aim at sign-off and without the SDC's port drivers, so that its arcs are those of the block as sign-off times it. The 5% OCV derate is inside the setup and hold arcs of the inputs, which set the late data against the early clock inside the block. The clock-to-output and clock tree arcs carry no derate, and the chip applies its own 5% cell delay derate to them as to any cell. The chip must set no cell check derate on the block. With these derates, the views agree with flat timing of the final netlist on its own parasitics within 7.1 ps at the slow corner and 7.4 ps at the fast corner (the views' timing check on release 1.3's views). They were compared at nine points of their tables, with a slew of 0, 0.3 or 1 ns on every input and a load of 10, 60 or 200 fF on every output, 9,054 figures at each corner. The views model the mission mode, with ``scan_mode`` and ``scan_en`` at 0.

Scan shift and capture timing
-----------------------------

The Liberty views hold the mission mode alone, so the chip times scan shift and scan capture with the block flat. For each mode and corner it reads:

- the final netlist, ``raglan_elr.v``,
- the corner's SPEF, ``raglan_elr_slow.spef`` or ``raglan_elr_fast.spef``,
- the mode's SDC view, ``raglan_elr_shift.sdc`` or ``raglan_elr_capture.sdc``.

Both modes run ``clk`` and ``pclk`` at 25 MHz with ``scan_mode`` at 1. Shift holds ``scan_en`` at 1. Capture leaves ``scan_en`` free and times its network from the port against both clocks, with a quarter of the period outside the block, as at every other port.

The capture constraints bound each path between ``clk`` and ``pclk`` to one period and give it no hold check. This is safe only under the tester's capture procedure, described under Scan, in which ``clk`` gives its capture pulse first and ``pclk`` one period later, or either clock pulses alone. The two clocks must never pulse together in capture.

The fast corner mixes two temperatures. The kit ships the SRAMs' fast view only at 1.32 V and -55 C, so the SRAMs are timed at -55 C while the cells are timed at -40 C. The fast Liberty view, flat timing at the fast corner and sign-off's fast corner all carry this mix.

Port budgets
------------

Budgets count from the registers' mean clock arrival. The outside may use its budget, and the block may use the rest of the period after 0.2 ns of setup uncertainty. The tables below give the worst bit of each port at both corners with 5% OCV. They were timed by ``make port-table`` on release 1.3's views, which are the netlist, each corner's SPEF view and the kit's Liberty of that corner, with the mission-mode SDC. Each corner is timed in a session of its own and chooses its own reference registers, as sign-off does. A setup slack is the margin that the block leaves on its side of the budget, and the last column is the most that the outside may use, the budget plus the lesser of the two setup slacks. Hold slacks are for an outside minimum delay of 0, which is the least hold budget at every port. The mean arrivals on the SPEF views agree with the clock-tree check's on sign-off's parasitics (Clocks) within 1 ps, where ``clk`` at the slow corner reads 2.069 against 2.070 ns.

The tightest ports are ``meas_ready``, with +0.527 ns of setup at the slow corner against its 3.0 ns, and the front-end inputs, with +1.216 ns against 4.33 ns. The least hold slack is +0.051 ns, on ``scan_in[4]`` at the fast corner. ``apb_paddr[1:0]`` and ``apb_penable`` reach no pin inside the block, because the APB slave ignores them, so they have no path to time.

The front end's flags are exactly four cycles from its launch edge to its capture edge, so the chip may add no register on the ``fe_*`` paths. In scan shift and scan capture every port has 10 ns outside of the 40 ns period, each way. Beside the table, the script writes every bit's slacks and the far end of each worst path to one file a corner.

.. Generated by make port-table (scripts/port_table.tcl, scripts/port_table.py)
   from the views in build/eco/views and constraints/func.sdc. Do not edit.

Front end, west edge
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - outside budget (ns)
     - setup slack, slow (ns)
     - setup slack, fast (ns)
     - hold slack, slow (ns)
     - hold slack, fast (ns)
     - outside may use (ns)
   * - ``fe_blank[1:0]``
     - out
     - clk
     - 4.33
     - +1.583
     - +1.892
     - +0.431
     - +0.167
     - 5.91
   * - ``fe_gain_step[1:0]``
     - out
     - clk
     - 4.33
     - +1.554
     - +1.882
     - +0.432
     - +0.166
     - 5.88
   * - ``fe_sample_0[15:0]``
     - in
     - clk
     - 4.33
     - +1.236
     - +1.792
     - +0.260
     - +0.052
     - 5.57
   * - ``fe_sample_1[15:0]``
     - in
     - clk
     - 4.33
     - +1.216
     - +1.784
     - +0.274
     - +0.057
     - 5.55
   * - ``fe_valid``
     - in
     - clk
     - 4.33
     - +1.263
     - +1.800
     - +0.259
     - +0.053
     - 5.59

Timing-block link, east edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - outside budget (ns)
     - setup slack, slow (ns)
     - setup slack, fast (ns)
     - hold slack, slow (ns)
     - hold slack, fast (ns)
     - outside may use (ns)
   * - ``meas_data[95:0]``
     - out
     - clk
     - 3.00
     - +2.394
     - +3.067
     - +0.353
     - +0.116
     - 5.39
   * - ``meas_ready``
     - in
     - clk
     - 3.00
     - +0.527
     - +2.310
     - +0.677
     - +0.170
     - 3.53
   * - ``meas_valid``
     - out
     - clk
     - 3.00
     - +2.160
     - +2.912
     - +1.076
     - +0.432
     - 5.16

APB, north edge
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - outside budget (ns)
     - setup slack, slow (ns)
     - setup slack, fast (ns)
     - hold slack, slow (ns)
     - hold slack, fast (ns)
     - outside may use (ns)
   * - ``apb_paddr[15:2]``
     - in
     - pclk
     - 8.00
     - +10.825
     - +11.430
     - +0.455
     - +0.146
     - 18.82
   * - ``apb_paddr[1:0]``
     - in
     - pclk
     - 8.00
     - not read inside the block
     -
     -
     -
     -
   * - ``apb_penable``
     - in
     - pclk
     - 8.00
     - not read inside the block
     -
     -
     -
     -
   * - ``apb_prdata[31:0]``
     - out
     - pclk
     - 8.00
     - +10.671
     - +11.391
     - +0.616
     - +0.211
     - 18.67
   * - ``apb_pready``
     - out
     - pclk
     - 8.00
     - +10.985
     - +11.494
     - +0.648
     - +0.215
     - 18.98
   * - ``apb_psel``
     - in
     - pclk
     - 8.00
     - +9.311
     - +10.827
     - +0.794
     - +0.278
     - 17.31
   * - ``apb_pslverr``
     - out
     - pclk
     - 8.00
     - +10.923
     - +11.474
     - +0.699
     - +0.230
     - 18.92
   * - ``apb_pwdata[31:0]``
     - in
     - pclk
     - 8.00
     - +10.740
     - +11.402
     - +0.433
     - +0.140
     - 18.74
   * - ``apb_pwrite``
     - in
     - pclk
     - 8.00
     - +11.004
     - +11.491
     - +0.494
     - +0.160
     - 19.00

Scan chains, north edge
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - outside budget (ns)
     - setup slack, slow (ns)
     - setup slack, fast (ns)
     - hold slack, slow (ns)
     - hold slack, fast (ns)
     - outside may use (ns)
   * - ``scan_in[14:0]``
     - in
     - clk
     - 1.67
     - +3.175
     - +4.261
     - +0.270
     - +0.051
     - 4.84
   * - ``scan_in[15]``
     - in
     - pclk
     - 5.00
     - +14.257
     - +14.587
     - +0.267
     - +0.076
     - 19.26
   * - ``scan_out[14:0]``
     - out
     - clk
     - 1.67
     - +2.529
     - +3.952
     - +0.680
     - +0.223
     - 4.20
   * - ``scan_out[15]``
     - out
     - pclk
     - 5.00
     - +14.018
     - +14.502
     - +0.622
     - +0.208
     - 19.02

Clocks, resets and test controls, north edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - outside budget (ns)
     - setup slack, slow (ns)
     - setup slack, fast (ns)
     - hold slack, slow (ns)
     - hold slack, fast (ns)
     - outside may use (ns)
   * - ``clk``
     - in
     - clock source
     -
     -
     -
     -
     -
     -
   * - ``pclk``
     - in
     - clock source
     -
     -
     -
     -
     -
     -
   * - ``presetn``
     - in
     - none
     - 20.000 from the pin
     - +19.600
     - +19.845
     - none (asynchronous)
     - none (asynchronous)
     -
   * - ``rst_n``
     - in
     - none
     - 6.666 from the pin
     - +6.247
     - +6.504
     - none (asynchronous)
     - none (asynchronous)
     -
   * - ``scan_en``
     - in
     - held at 0
     -
     -
     -
     -
     -
     -
   * - ``scan_mode``
     - in
     - held at 0
     -
     -
     -
     -
     -
     -

Reference arrivals
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - registers' mean arrival (ns)
     - reference register
     - its arrival (ns)
   * - ``clk``
     - slow
     - 2.069
     - ``u_notch_bank.g_channel[0].value[32]$_DFFE_PP0P_/CLK``
     - 2.069
   * - ``pclk``
     - slow
     - 0.511
     - ``u_apb_slave.request_data[3]$_DFFE_PP_/CLK``
     - 0.511
   * - ``clk``
     - fast
     - 0.886
     - ``g_station[6].u_stacker_slice.pending_phase[21]$_DFF_PP0_/CLK``
     - 0.886
   * - ``pclk``
     - fast
     - 0.213
     - ``u_apb_slave.request_data[24]$_DFFE_PP_/CLK``
     - 0.213

Resets
------

Both resets are active low, asserted asynchronously and released through a two-register synchronizer in their own domain. Each must be held low for at least four cycles of both clocks.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - synchronizer
     - bound from the pin (func)
   * - ``rst_n``
     - ``clk``, every unit but the APB slave
     - ``u_core_reset_sync``
     - 6.666 ns
   * - ``presetn``
     - ``pclk``, the APB slave
     - ``u_apb_slave.u_reset_sync``
     - 20 ns

With ``scan_mode`` at 1 the synchronizers are bypassed, and each reset pin drives the resets of its domain's registers directly. The tester then changes the resets only between shifts, within 40 ns of the pin.

Power
-----

``VDD`` and ``VSS`` are TopMetal1 straps that run north to south over the whole block, from y 7.34 to 1,636.96 um.

.. list-table::
   :header-rows: 1

   * - net
     - straps
     - width
     - first strap (centre)
     - pitch
   * - ``VDD``
     - 26
     - 3.0 um
     - x 85.2 um
     - 100.8 um
   * - ``VSS``
     - 26
     - 3.0 um
     - x 34.8 um
     - 100.8 um

The chip joins the straps from east-west TopMetal2 straps. The block's drop was judged with a feed point wherever an assumed chip strap crosses a block strap of its net: a VDD strap at y 50.4 um and then every 201.6 um, and a VSS strap at y 151.2 um and then every 201.6 um, which is 8 crossings a strap and 208 feed points a rail. The chip's straps must cross the block at these heights, or at a finer pitch, for the figure to hold. The feed points are written by ``scripts/feed_points.py`` into the sign-off configuration, and ``make check-feed-points`` found all 416 on release 1.3's layout.

.. list-table::
   :header-rows: 1

   * - rail
     - allowed drop, block and chip grid together
     - block's own drop (sign-off, release 1.3)
     - left to the chip's grid
   * - ``VDD``
     - 3% (36 mV at 1.20 V)
     - 0.094% (1.13 mV)
     - 2.91%
   * - ``VSS``
     - 3%
     - 0.073% (0.88 mV)
     - 2.93%

The drop was judged statically at the typical corner with the workload's power of 71.094 mW, with ideal supplies at the feed points (sign-off on release 1.3's layout). The worst drop on ``VDD`` is at the clock trunk's root buffer and on ``VSS`` at a trunk tap buffer. The workload's power divides as follows.

.. list-table::
   :header-rows: 1

   * - part
     - power (mW)
   * - clock network, clock gates included
     - 19.109
   * - registers
     - 33.261
   * - combinational logic
     - 11.807
   * - SRAMs
     - 6.917
   * - total
     - 71.094

Of the total, 52.903 mW is internal power, 18.165 mW switching and 0.026 mW leakage (sign-off on release 1.3's layout). Glitch power is left out, because the activity comes from a simulation without cell delays. ``make power-area`` on the same layout gives the same total by cell group. The bypass's cells count with the combinational logic, and its ``scan_mode`` tree draws no dynamic power in mission mode.

Scan
----

There are 16 chains, which shift at 25 MHz with ``scan_en`` at 1. ``scan_mode`` at 1 bypasses the reset synchronizers and replaces every SRAM wrapper's read data with its bypass word, in capture as in shift (SRAMs and scan coverage). The clock gates' test enables follow ``scan_en``, so every gate is open while shifting. No chain changes clock, and the SRAMs are not in the chains.

The tester must follow this procedure, which the block's three modes (``func``, ``shift`` and ``capture``) are timed for:

- ``scan_mode`` is held at 1 through a test, and ``rst_n`` and ``presetn`` are held inactive from the first shift to the last unload. They may change only between patterns.
- While shifting, both clock ports run at 25 MHz with their rising edges together, and ``scan_en`` is 1.
- For a capture, ``scan_en`` falls after the last shift pulse, at least one period before the first capture pulse. ``clk`` then gets its capture pulse, and ``pclk`` gets its own one period (40 ns) later. Either pulse may be left out, but the two must never come together, because the synchronizer and handshake registers between the domains would then race. ``scan_en`` rises after the last capture pulse, at least one period before the next shift pulse.
- Every input, ``scan_en`` included, changes between 2.5 ns and 10 ns after a rising edge at its clock's pin (``clk`` for the core's ports, ``pclk`` for the APB's and ``scan_in[15]``, either for ``scan_en``). Every output has settled 30 ns after that edge, 10 ns before the next one, and the tester strobes it after that.

The ``capture`` mode times every register's functional input at 40 ns with ``scan_mode`` at 1. Its paths between the clocks are bounded to one period with no hold check, which is true of the staggered pulses. ``scan_en`` is the one input it does not hold constant: its network, from the port to every scan flip-flop's enable and every clock gate's test enable, is timed against both clocks with the tester's 10 ns.

The constraints count these 10 ns, like every port budget, from the registers' mean clock arrival, which at the slow and fast corner is 2.069 and 0.886 ns after the ``clk`` pin's edge and 0.511 and 0.213 ns after ``pclk``'s on release 1.3's views. The procedure above counts from the pins instead. The table below gives, for each test-mode port, the window that the layout allows against its clock pin's edge at both corners, timed by ``make test-windows`` on release 1.3's views with every port delay moved to the pin's edge: for an input, the earliest change after an edge that keeps that edge's capture (early) and the latest that the next edge still captures (late); for an output, the earliest and latest change after the edge. ``make test-windows`` fails if a window does not hold the procedure's. A ``scan_en`` change right at the ``clk`` pin's edge would miss hold by 0.105 ns at the fast corner (``make scan-enable-cases`` on release 1.3's layout), which is why the procedure starts at 2.5 ns. The latest early time of any input is +1.706 ns, for ``fe_sample_0`` and ``fe_valid`` at the slow corner. ``apb_paddr[1:0]`` and ``apb_penable`` reach no register and have no window.

The bench's capture test (``make scan-capture``) pulses the clocks in this order.

.. include:: test_windows.rst

On release 1.3's layout the ``scan_en`` pin drives one ``sg13g2_buf_8`` beside it, and a tree of five levels and 2,245 buffers with a fanout of at most 8 reaches all 15,414 scan flip-flops and 285 clock gates 2.388 to 4.547 ns after the port at the slow corner and 1.062 to 1.775 ns at the fast corner, a spread of 2.159 and 0.713 ns. Against the tester's 10 ns from the registers' mean arrival it leaves at least +24.325 ns of setup slack at the slow corner and +0.736 ns of hold slack at the fast corner (``make scan-enable`` on release 1.3's layout).

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - registers a chain
   * - 0 to 14
     - ``clk``
     - 1,021 or 1,022 (15,324 in all)
   * - 15
     - ``pclk``
     - 90

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``, 15,414 registers in all, with no lockup latch and no inverting hop. ``make views`` writes each chain's order of registers to ``raglan_elr_scan_chains.txt``. The chains are release 1.2's, which the ECO left in place, and the table is read from that file in release 1.3's views.

SRAMs and scan coverage
~~~~~~~~~~~~~~~~~~~~~~~

The SRAMs are still outside the chains, and their BIST ports are tied inside the block (see SRAMs below). From release 1.3 each SRAM wrapper has a test bypass (Raglan-ELR interface, SRAM test bypass). In scan mode a wrapper's read data is its bypass word, formed from the macro's own address, data and enables in the same cycle. At capture the 608 capture registers of the ``A_DOUT`` bits therefore load a known value, and the logic in front of the SRAMs is observed through them. The SRAM arrays themselves are reached only through the mission-mode function.

``scan_mode`` is 1 in every pattern, in shift and in capture, so the bypass muxes' ``A0`` legs, their selects and the ``scan_mode`` buffer tree (92 buffers) can't be tested by scan. A select stuck at 1 would replace every SRAM read in mission mode with the bypass word on a part that passed scan. These sites are covered only by a mission-mode read of every SRAM bit, which production test must include.

``make sram-cones`` counts the logic that scan can't test around the SRAMs from the final netlist and the kit's Liberty functions, with ``scan_mode`` held at 1 as a pattern generator holds it. Pins whose value the held port fixes, and paths that it blocks, count as untested. The table gives release 1.3's netlist against release 1.2's, both read with ``scan_mode`` held (SRAM cones under scan).

.. list-table::
   :header-rows: 1

   * - cells and sites
     - release 1.2
     - release 1.3
   * - scan registers only feeding SRAM inputs
     - 50 of 15,414
     - 0 of 15,414
   * - gates only feeding SRAM inputs
     - 64 of 70,700
     - 0 of 71,418
   * - buffers and inverters only feeding SRAM inputs
     - 269 of 28,913
     - 33 of 29,117
   * - tie cells only feeding SRAM inputs
     - 1,978 of 1,980
     - 1,978 of 1,980
   * - scan registers and buffers fed only from SRAM outputs
     - 608 and 6
     - 0 and 0
   * - buffers fixed by ``scan_mode``
     - 3
     - 95
   * - pins fixed and blocked by ``scan_mode``
     - 8 and 2
     - 800 and 610
   * - untested stuck-at sites
     - 3,466 of 414,101 (0.84%)
     - 3,454 of 417,271 (0.83%)

Sites are cell pins with two stuck-at faults each. On release 1.2 every ``A_DOUT`` bit was unknown to a pattern generator, so the 608 capture registers captured an unknown value, and the 64 gates of the window SRAMs' address select, 50 registers by their functional fanout and 269 buffers, mostly hold and repair buffers on SRAM inputs, could not be observed. On release 1.3 the bypass takes 1,412 sites out of the cones and adds 1,400 of its own, the 608 selects, the 608 ``A0`` legs and the select tree. Together with the 10 sites of the reset synchronizers' bypass, which release 1.2 already had, these are the 1,410 sites fixed or blocked by ``scan_mode``, and the untested share moves only from 0.84% to 0.83%. A pattern generator run on the block should be expected to report about that share as untestable. What is left in the input cones are the tie cells, 27 buffers on the SRAM clocks and 6 on ``A_REN``, which the bypass doesn't reach. The estimate is structural. It ignores fault collapsing and ``scan_en``'s level at capture, and a pattern generator's ability to write and then read an SRAM.

The tester's procedure is unchanged. ``scan_mode`` is held at 1 through a test, as under Scan above.

SRAMs
-----

The eleven SRAMs are inside the block and have no pins of their own at its edge. Their delay, mask and BIST pins are tied inside the block.

.. list-table::
   :header-rows: 1

   * - pin
     - tied to
   * - ``A_DLY``
     - 1, as the kit's datasheet asks
   * - ``A_BM``
     - all ones
   * - ``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``
     - 0
   * - ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``
     - 0

From release 1.3 each ``A_DOUT`` bit reaches the logic through the bypass mux (``sg13g2_mux2_1``) at its pin, which passes ``A_DOUT`` while ``scan_mode`` is 0, so the chip must hold ``scan_mode`` at 0 in mission mode. The SRAMs' BIST ports can't be reached from outside the block, and the SRAMs' contents survive both resets.

Not checked
-----------

- Density and metal fill are the chip's. The block carries no fill, so the kit's density rules were not run on it.
- The SPEF views come from the router's extraction, whose capacitance read 3.0% above sign-off's extraction of the same layout at the same corner on layout run 7 (Hand-off views). On release 1.3.1's layout it reads 3.2% above, 1,206.6 pF against 1,169.2 pF at the slow corner (1,077.3 against 1,044.0 pF at nominal RC), summed over every net of the slow SPEF view and of sign-off's slow extraction by ``make spef-totals`` in the release run. Resistance summed the same way reads 0.5% below. The timing views follow the SPEF views.
- The timing views model the mission mode alone, and leave out the SDC's exceptions with ``-to``, which only bound paths between the block's own clocks.
- The reference registers of the SDC views are chosen at the slow corner. Sign-off and ``make port-table`` choose them at each corner, and on release 1.3's views ``make port-table`` chose other registers than the SDC views for both clocks at both corners. The budgets were not timed with the SDC views' own reference registers.
- The timing views were compared with flat timing at nine points of their tables, with one slew on clocks and data alike. Slews above 1 ns, loads above 200 fF and a clock slew that differs from the data's were not compared.
- The Liberty area is that of every cell, filler and decap cells included, and of the SRAMs. It is 4,014,946 um2 in both of release 1.3's views (``make liberty-figures``), of which 1,162,537 um2 is filler and decap cells and 893,910 um2 the SRAMs by the kit's LEF sizes in the final DEF. The LEF gives the outline.
- LVS treats the SRAMs as black boxes, as the kit ships them.
- The abstract was not tried in a chip's router.
