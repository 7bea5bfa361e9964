Integration notes
=================

Raglan-ELR is handed over as one hard block, ``raglan_elr``, of 2,617.44 x 1,644.30 um (4.30 mm2), long west to east. Its signal pins stand on the west, east and north edges, and its supply pins are TopMetal1 straps over the whole block. TopMetal2 is left free for the chip's grid and wires. The outline is fixed at RTL freeze.

The figures below come from the closure layout, run 8, built from ``7270b60``, except where a table names layout run 7. Those marked "sign-off" are from sign-off's checks of that layout (Whole sign-off runs, Closure). Those marked "views" were measured on the views that ``make views`` wrote from its final database (Hand-off views). The port budgets were measured on the views of layout run 7 and were not measured again on run 8.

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

``clk`` and ``pclk`` are asynchronous to each other. The chip's tree sees the block's clock pin with the insertion delays below. The earliest sinks of ``clk`` are the SRAM clocks, which the tree drives 0.8 ns ahead of the registers' mean at the slow corner, by design (Raglan-ELR plan, SRAM clock latency). The port budgets count from the mean arrival at the registers.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - insertion, slow (ns)
     - insertion, fast (ns)
     - mean register arrival, slow and fast (ns)
   * - ``clk``
     - 6.666 ns
     - 0.98 to 2.31
     - 0.44 to 1.14
     - 1.92, 0.85
   * - ``pclk``
     - 20 ns
     - 0.21 to 0.23
     - 0.10 to 0.11
     - 0.37, 0.16

Insertion delays are the clock tree arcs of the Liberty views (views), earliest to latest sink, without derate and from an ideal edge at the pin. Mean arrivals are sign-off's, with its 5% OCV and the SDC's ``sg13g2_buf_4`` driving the clock pin, which adds about 0.1 ns at the slow corner.

Timing views
------------

Each Liberty view is written with its own corner and SPEF alone, without the flow's aim at sign-off and without the SDC's port drivers, so that its arcs are those of the block as sign-off times it. The 5% OCV derate is inside the setup and hold arcs of the inputs, which set the late data against the early clock inside the block. The clock-to-output and clock tree arcs carry no derate, and the chip applies its own 5% cell delay derate to them as to any cell. The chip must set no cell check derate on the block. With these derates, the views agree with flat timing of the final netlist on its own parasitics within 6.8 ps at the slow corner and 7.3 ps at the fast corner (views, run 8, release 1.1). They were compared at nine points of their tables, with a slew of 0, 0.3 or 1 ns on every input and a load of 10, 60 or 200 fF on every output, over 1,006 figures at each point. The views model the mission mode, with ``scan_mode`` and ``scan_en`` at 0.

Scan shift and capture timing
-----------------------------

The Liberty views hold the mission mode alone, so the chip times scan shift and scan capture with the block flat. For each mode and corner it reads:

- the final netlist, ``raglan_elr.v``,
- the corner's SPEF, ``raglan_elr_slow.spef`` or ``raglan_elr_fast.spef``,
- the mode's SDC view, ``raglan_elr_shift.sdc`` or ``raglan_elr_capture.sdc``.

Both modes run ``clk`` and ``pclk`` at 25 MHz with ``scan_mode`` at 1. Shift holds ``scan_en`` at 1. Capture leaves ``scan_en`` free and times its network from the port against both clocks, with a quarter of the period outside the block, as at every other port.

The capture constraints bound each path between ``clk`` and ``pclk`` to one period and give it no hold check. This is safe only under the tester's capture procedure, described under Scan test, in which ``clk`` gives its capture pulse first and ``pclk`` one period later, or either clock pulses alone. The two clocks must never pulse together in capture.

The fast corner mixes two temperatures. The kit ships the SRAMs' fast view only at 1.32 V and -55 C, so the SRAMs are timed at -55 C while the cells are timed at -40 C. The fast Liberty view, flat timing at the fast corner and sign-off's fast corner all carry this mix.

Port budgets
------------

Budgets count from the mean clock arrival at the registers. The outside may use the budget, and the block may use the rest of the period after 0.2 ns of setup uncertainty. The table gives what the block uses at the slow corner and its hold slack at the fast corner, both with 5% OCV, measured with the mission-mode SDC view on the views of layout run 7 (views).

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside, in and out (ns)
     - left to the block (ns)
     - block uses, in and out (ns)
     - hold slack, in and out (ns)
   * - ``fe_*``
     - ``clk``
     - 4.33
     - 2.14
     - 1.25, 1.13
     - 0.14, 0.27
   * - ``meas_*``
     - ``clk``
     - 3.0
     - 3.47
     - 2.64, 1.70
     - 0.38, 0.33
   * - ``apb_*``
     - ``pclk``
     - 8.0
     - 11.8
     - 3.05, 1.16
     - 0.18, 0.24
   * - ``scan_in[0..14]``, ``scan_out[0..14]``
     - ``clk``
     - 1.67
     - 4.80
     - 1.95, 1.27
     - 0.18, 0.31
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``pclk``
     - 5.0
     - 14.8
     - 0.81, 0.67
     - 0.18, 0.19

The front end's flags are exactly four cycles from its launch edge to its capture edge, so the chip may add no register on the ``fe_*`` paths. The least hold budget is 0 at every port. In scan shift every port has 10 ns outside of the 40 ns period, each way.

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
     - 0.10% (1.19 mV)
     - 2.90%
   * - ``VSS``
     - 3%
     - 0.09%
     - 2.91%

The drop was judged at the typical corner with the workload's power of 81.5 mW (sign-off).

Scan
----

There are 16 chains, which shift at 25 MHz with ``scan_en`` at 1. ``scan_mode`` at 1 bypasses the reset synchronizers, in capture as in shift. The clock gates' test enables follow ``scan_en``, so every gate is open while shifting. No chain changes clock, and the SRAMs are not in the chains.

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

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``, 15,414 registers in all. ``make views`` writes each chain's order of registers to ``raglan_elr_scan_chains.txt`` (run 8).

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
- The SPEF views come from the router's extraction, whose capacitance reads 3.0% above sign-off's extraction of the same layout at the same corner (views). The timing views follow the SPEF views.
- The timing views model the mission mode alone, and leave out the SDC's exceptions with ``-to``, which only bound paths between the block's own clocks.
- The reference registers of the SDC views are chosen at the slow corner. Sign-off chooses them at each corner, and picked other registers in run 7. The effect on the budgets was not measured.
- The timing views were compared with flat timing at nine points of their tables, with one slew on clocks and data alike. Slews above 1 ns, loads above 200 fF and a clock slew that differs from the data's were not compared.
- The Liberty area is the cells' area (4,016,702 um2); the LEF gives the outline.
- LVS treats the SRAMs as black boxes, as the kit ships them.
- The abstract was not tried in a chip's router.
