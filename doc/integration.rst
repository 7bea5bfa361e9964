Integration notes
=================

Raglan-ELR is handed over as one hard block, ``raglan_elr``, of 2,617.44 x 1,644.30 um (4.30 mm2), long west to east. Its signal pins stand on the west, east and north edges, and its supply pins are TopMetal1 straps over the whole block. TopMetal2 is left free for the chip's grid and wires. The outline is fixed at RTL freeze.

The figures below come from the layout of release 1.2, run 14, built from a clean checkout of ``83ed02f`` by ``make signoff`` and signed off there (sign-off's release run; Release 1.2). Those marked "sign-off" are from that release run. Those marked "views" were measured on the views that ``make views`` wrote from its final database in the same run (Hand-off views). The port budgets and the test-pin windows were timed on those views by ``make port-table`` and ``make test-windows``. Where a figure is of an earlier layout, it names its run.

Views
-----

``make views`` writes every view from the final database into ``build/views/``, each in a session of its own and each timing view with a single corner loaded. A view stands only once its check has passed, and a failed check removes it.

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

Pins
----

Signal pins are 0.20 um wide and reach 0.72 um into the die from its edge. The LEF carries each pin's antenna areas.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - span (um from the south-west corner)
     - pins
   * - west
     - Metal3
     - y 708.5 to 954.7
     - ``fe_valid``, ``fe_sample_0``, ``fe_sample_1``, ``fe_blank``, ``fe_gain_step``
   * - east
     - Metal3
     - y 735.4 to 971.5
     - ``meas_valid``, ``meas_ready``, ``meas_data``
   * - north
     - Metal4
     - x 1,301.3 to 1,500.0
     - ``clk`` (x 1,308.5, the middle of the edge), ``pclk``, ``rst_n``, ``presetn``, ``apb_*``, ``scan_*``
   * - all
     - TopMetal1
     - the whole height
     - ``VDD``, ``VSS``

The abstract blocks Metal1 to TopMetal1 over the whole die, except for a cut-out of the layer's minimum spacing around each pin, so that the chip's wires reach the pins from outside the block. Signals use Metal2 to Metal5 inside the block.

Clocks
------

``clk`` and ``pclk`` are asynchronous to each other. A clock's insertion delay is the latest rising edge at any of its register or SRAM clock pins, as the clock-tree check (``make check-clock-tree``) reads it on the routed layout of run 14, the layout of release 1.2. The check times one corner a session with sign-off's parasitics (the kit's via resistances and the corner's capacitance), without OCV derates, and counts from the clock edge at the input of the ``sg13g2_buf_4`` that the mission-mode SDC puts at the clock pin. The earliest sinks of ``clk`` are the SRAMs, which the tree drives 0.8 ns ahead of the registers' mean at the slow corner, by design (Raglan-ELR plan, SRAM clock latency).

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
     - 2.349
     - 1.051
     - 1.175 to 2.349
     - 0.518 to 1.051
   * - ``pclk``
     - 20 ns
     - 0.515
     - 0.215
     - 0.506 to 0.515
     - 0.209 to 0.215

The sink ranges are from the same check's log, and the earliest ``clk`` sink at each corner is an SRAM (``make check-clock-tree`` in the release run of release 1.2, run 14).

The chip's timing reads the clock tree arcs of the Liberty views instead. These are timed on the SPEF views, which carry the same parasitics as the check, but from an ideal edge at the pin, without the SDC's driver and without derate. On the views of run 10, at the first entry of their tables the rising-edge arcs ran from 0.992 to 2.148 ns for ``clk`` and from 0.221 to 0.226 ns for ``pclk`` at the slow corner, and from 0.439 to 0.987 ns and 0.102 to 0.107 ns at the fast corner. These arcs were not read again on the views of run 14; on run 10 they were earlier than the check's figures by the delay of that driver alone. The 3.0 ns limit is judged on the check's figure. Chip integration should balance the tree against the Liberty arcs, with its own driver at the pin. The port budgets count from the registers' mean arrival on the SPEF views, which is given with the port tables (Port budgets).

Timing views
------------

Each Liberty view is written with its own corner and SPEF alone, without the flow's aim at sign-off and without the SDC's port drivers, so that its arcs are those of the block as sign-off times it. The 5% OCV derate is inside the setup and hold arcs of the inputs, which set the late data against the early clock inside the block. The clock-to-output and clock tree arcs carry no derate, and the chip applies its own 5% cell delay derate to them as to any cell. The chip must set no cell check derate on the block. With these derates, the views agree with flat timing of the final netlist on its own parasitics within 7.0 ps at the slow corner and 7.4 ps at the fast corner (views, run 14). They were compared at nine points of their tables, with a slew of 0, 0.3 or 1 ns on every input and a load of 10, 60 or 200 fF on every output, 9,054 figures at each corner. The views model the mission mode, with ``scan_mode`` and ``scan_en`` at 0.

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

Budgets count from the registers' mean clock arrival. The outside may use its budget, and the block may use the rest of the period after 0.2 ns of setup uncertainty. The tables below give the worst bit of each port at both corners with 5% OCV. They were timed by ``make port-table`` in the release run of release 1.2 on the views of layout run 14, which are the netlist, each corner's SPEF view and the kit's Liberty of that corner, with the mission-mode SDC. Each corner is timed in a session of its own and chooses its own reference registers, as sign-off does. A setup slack is the margin that the block leaves on its side of the budget, and the last column is the most that the outside may use, the budget plus the lesser of the two setup slacks. Hold slacks are for an outside minimum delay of 0, which is the least hold budget at every port.

The tightest ports are ``meas_ready``, with +0.528 ns of setup at the slow corner against its 3.0 ns, and the front-end inputs, with +1.217 ns against 4.33 ns. The least hold slack is +0.044 ns, on ``scan_in[4]`` at the fast corner. ``apb_paddr[1:0]`` and ``apb_penable`` reach no pin inside the block, because the APB slave ignores them, so they have no path to time.

The front end's flags are exactly four cycles from its launch edge to its capture edge, so the chip may add no register on the ``fe_*`` paths. In scan shift and scan capture every port has 10 ns outside of the 40 ns period, each way. Beside the table, the script writes every bit's slacks and the far end of each worst path to one file a corner.

.. Generated by make port-table (scripts/port_table.tcl, scripts/port_table.py)
   from the views in build/views and constraints/func.sdc. Do not edit.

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
     - +0.432
     - +0.167
     - 5.91
   * - ``fe_gain_step[1:0]``
     - out
     - clk
     - 4.33
     - +1.554
     - +1.881
     - +0.433
     - +0.166
     - 5.88
   * - ``fe_sample_0[15:0]``
     - in
     - clk
     - 4.33
     - +1.237
     - +1.792
     - +0.259
     - +0.052
     - 5.57
   * - ``fe_sample_1[15:0]``
     - in
     - clk
     - 4.33
     - +1.217
     - +1.785
     - +0.273
     - +0.056
     - 5.55
   * - ``fe_valid``
     - in
     - clk
     - 4.33
     - +1.264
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
     - +2.393
     - +3.067
     - +0.354
     - +0.116
     - 5.39
   * - ``meas_ready``
     - in
     - clk
     - 3.00
     - +0.528
     - +2.310
     - +0.682
     - +0.173
     - 3.53
   * - ``meas_valid``
     - out
     - clk
     - 3.00
     - +2.164
     - +2.914
     - +1.073
     - +0.429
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
     - +10.828
     - +11.431
     - +0.455
     - +0.146
     - 18.83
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
     - +10.911
     - +11.470
     - +0.708
     - +0.233
     - 18.91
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
     - +3.163
     - +4.257
     - +0.267
     - +0.044
     - 4.83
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
     - +2.613
     - +3.983
     - +0.679
     - +0.222
     - 4.28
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
     - 2.068
     - ``u_notch_bank.g_channel[0].value[56]$_DFFE_PP0P_/CLK``
     - 2.068
   * - ``pclk``
     - slow
     - 0.511
     - ``u_apb_slave.request_data[3]$_DFFE_PP_/CLK``
     - 0.511
   * - ``clk``
     - fast
     - 0.886
     - ``g_station[6].u_stacker_slice.pending_phase[25]$_DFF_PP0_/CLK``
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

The chip joins the straps from east-west TopMetal2 straps. The block's drop was judged with a feed point wherever an assumed chip strap crosses a block strap of its net: a VDD strap at y 50.4 um and then every 201.6 um, and a VSS strap at y 151.2 um and then every 201.6 um, which is 8 crossings a strap and 208 feed points a rail. The chip's straps must cross the block at these heights, or at a finer pitch, for the figure to hold. The feed points are written by ``scripts/feed_points.py`` into the sign-off configuration.

.. list-table::
   :header-rows: 1

   * - rail
     - allowed drop, block and chip grid together
     - block's own drop (sign-off)
     - left to the chip's grid
   * - ``VDD``
     - 3% (36 mV at 1.20 V)
     - 0.094% (1.13 mV)
     - 2.91%
   * - ``VSS``
     - 3%
     - 0.073% (0.88 mV)
     - 2.93%

The drop was judged at the typical corner with the workload's power of 71.0 mW (sign-off, release run of release 1.2 on run 14).

Scan
----

There are 16 chains, which shift at 25 MHz with ``scan_en`` at 1. ``scan_mode`` at 1 bypasses the reset synchronizers, in capture as in shift. The clock gates' test enables follow ``scan_en``, so every gate is open while shifting. No chain changes clock, and the SRAMs are not in the chains.

The tester must follow this procedure, which the block's three modes (``func``, ``shift`` and ``capture``) are timed for:

- ``scan_mode`` is held at 1 through a test, and ``rst_n`` and ``presetn`` are held inactive from the first shift to the last unload. They may change only between patterns.
- While shifting, both clock ports run at 25 MHz with their rising edges together, and ``scan_en`` is 1.
- For a capture, ``scan_en`` falls after the last shift pulse, at least one period before the first capture pulse. ``clk`` then gets its capture pulse, and ``pclk`` gets its own one period (40 ns) later. Either pulse may be left out, but the two must never come together, because the synchronizer and handshake registers between the domains would then race. ``scan_en`` rises after the last capture pulse, at least one period before the next shift pulse.
- Every input, ``scan_en`` included, changes between 2.5 ns and 10 ns after a rising edge at its clock's pin (``clk`` for the core's ports, ``pclk`` for the APB's and ``scan_in[15]``, either for ``scan_en``). Every output has settled 30 ns after that edge, 10 ns before the next one, and the tester strobes it after that.

The ``capture`` mode times every register's functional input at 40 ns with ``scan_mode`` at 1. Its paths between the clocks are bounded to one period with no hold check, which is true of the staggered pulses. ``scan_en`` is the one input it does not hold constant: its network, from the port to every scan flip-flop's enable and every clock gate's test enable, is timed against both clocks with the tester's 10 ns.

The constraints count these 10 ns, like every port budget, from the registers' mean clock arrival, which at the slow and fast corner is 2.068 and 0.885 ns after the ``clk`` pin's edge and 0.511 and 0.213 ns after ``pclk``'s on run 14. The procedure above counts from the pins instead. The table below gives, for each test-mode port, the window that the layout allows against its clock pin's edge at both corners, timed by ``make test-windows`` on the views of run 14 with every port delay moved to the pin's edge: for an input, the earliest change after an edge that keeps that edge's capture (early) and the latest that the next edge still captures (late); for an output, the earliest and latest change after the edge. ``make test-windows`` fails if a window does not hold the procedure's. A ``scan_en`` change right at the ``clk`` pin's edge would miss hold by 0.100 ns at the fast corner (``make scan-enable-cases``), which is why the procedure starts at 2.5 ns; the latest early time of any input is +1.706 ns, at the slow corner. ``apb_paddr[1:0]`` and ``apb_penable`` reach no register and have no window.

The bench's capture test (``make scan-capture``) pulses the clocks in this order.

.. include:: test_windows.rst

On layout run 14 the ``scan_en`` pin drives one ``sg13g2_buf_8`` beside it, and a tree of five levels with a fanout of at most 8 reaches all 15,414 scan flip-flops and 285 clock gates 2.39 to 4.52 ns after the port at the slow corner and 1.06 to 1.77 ns at the fast corner. Against the tester's 10 ns from the registers' mean arrival it leaves at least +24.36 ns of setup slack at the slow corner and +0.741 ns of hold slack at the fast corner (``make scan-enable`` in the release run of release 1.2).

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

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``, 15,414 registers in all. ``make views`` writes each chain's order of registers to ``raglan_elr_scan_chains.txt`` (run 10).

SRAMs and scan coverage
~~~~~~~~~~~~~~~~~~~~~~~

The SRAMs' BIST ports are tied inside the block (see SRAMs below), and the SRAMs are not in the chains. A pattern generator therefore sees every ``A_DOUT`` bit as unknown, and the capture registers beside each macro capture an unknown value unless the SRAM has been initialised. Logic whose every path ends at an SRAM input (address, data, enables, bit mask or clock) can't be observed at capture. The SRAM arrays themselves are reached only through the mission-mode function.

``make sram-cones`` estimates both cones from the final netlist and the kit's Liberty pin directions. The figures are from layout run 10, the release 1.1 layout.

.. list-table::
   :header-rows: 1

   * - cells
     - in the block
     - only feeding SRAM inputs
     - fed only from SRAM outputs
   * - scan registers
     - 15,414
     - 50, by their functional fanout
     - 608 (3.94%)
   * - gates
     - 71,996
     - 64 (0.09%)
     - 0
   * - buffers and inverters
     - 40,912
     - 1,159 (2.83%)
     - 66 (0.16%)
   * - tie cells
     - 1,980
     - 1,978
     - 0

The 64 gates are the window SRAMs' address select, and most of the buffers are hold and repair buffers that the layout put on SRAM inputs. The 50 registers are shifted and captured like the others, and only their branches to the SRAMs go unobserved. The 608 registers are the capture registers of every ``A_DOUT`` bit. Their captured values must be masked, but the logic after them is loaded by shift and tested as usual.

Counted as cell pins with two stuck-at faults each, 5,356 of 441,321 sites (1.21%) lie in these cones, or 0.77% without the tie cells. A pattern generator run on the block should be expected to report about that share as untestable. The estimate is structural. It ignores the constants of capture mode, fault collapsing, and a pattern generator's ability to write and then read an SRAM (SRAM cones under scan).

The design is unchanged in this release. An SRAM bypass for scan, which would make the SRAM inputs observable and the capture registers controllable in scan mode, would be a later change with a design review of its own.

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

The SRAMs' BIST ports can't be reached from outside the block, and the SRAMs' contents survive both resets.

Not checked
-----------

- Density and metal fill are the chip's. The block carries no fill, so the kit's density rules were not run on it.
- The SPEF views come from the router's extraction, whose capacitance read 3.0% above sign-off's extraction of the same layout at the same corner on layout run 7 (Hand-off views). It was not compared again on runs 10 and 14. The timing views follow the SPEF views.
- The timing views model the mission mode alone, and leave out the SDC's exceptions with ``-to``, which only bound paths between the block's own clocks.
- The reference registers of the SDC views are chosen at the slow corner. Sign-off and ``make port-table`` choose them at each corner, and at the fast corner they chose other registers for both clocks. The budgets were not timed at the fast corner with the SDC views' own reference registers.
- The timing views were compared with flat timing at nine points of their tables, with one slew on clocks and data alike. Slews above 1 ns, loads above 200 fF and a clock slew that differs from the data's were not compared.
- The Liberty area is the cells' and macros' area (4,021,120 um2 on run 10, not read again on run 14); the LEF gives the outline.
- LVS treats the SRAMs as black boxes, as the kit ships them.
- The abstract was not tried in a chip's router.
