Integration notes
=================

Raglan-ELR is handed over as one hard block, ``raglan_elr``, of 2,617.44 x 1,644.30 um (4.30 mm2), long west to east. Its signal pins stand on the west, east and north edges, and its supply pins are TopMetal1 straps over the whole block. TopMetal2 is left free for the chip's grid and wires. The outline is fixed at RTL freeze.

Release 1.5.2 is a new full layout of the frozen outline, ports and clocks, with the stacker slice's commit guard mended, so that a station's commit waits for the record of a stack that completes in the step before a boundary (Raglan-ELR plan, Settings and commits), and the clock nets routed first within a bound on their length. Release 1.5.1 held the clock network to its transition limit, and release 1.5 mended four defects of release 1.4's RTL, which hold the SRAM test bypass, a reset release register for each floorplan region and the clock gates, and the constraints limit transitions in every mode. Figures marked as from the release run of release 1.5.2 come from ``make signoff`` with the release bars in a clean clone of ``5682636``, whose sign-off run passed and which ran every project check on the same layout. Those marked "sign-off" are sign-off's own. Those marked "views" were measured on the views that ``make views`` wrote from the final database in that run (Hand-off views). A figure marked as from release 1.4 was not measured again on later releases and describes release 1.4's layout alone.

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

The delivered netlist is the final netlist of the layout. ``make equiv`` proves its logic against the RTL in two steps that chain, the RTL against the synthesized netlist and then the synthesized netlist against the final one. Both steps hold ``scan_en`` at 0, leave ``scan_mode`` free, so that the SRAM test bypass is proved too, and leave out the scan outputs, which the RTL ties to 0. Sign-off checks the same netlist twice more under the same conditions:

- its equiv compares the final netlist with the synthesized netlist and proves it equal register by register, 15,430 of 15,430 registers, 135 outputs and 2,718 macro inputs;
- its rtl compares the final netlist with the RTL and passed with the note "not a full proof: 566 of 49143 compare points rest on 20000 random cycles". Those points are registers: 402 of the stacker slices' and interferers' timebase positions, 45 other stacker slice registers such as ``armed`` and ``rate``, 59 other interferer registers, 56 of the notch bank and 4 of the cross-rate stage; 64 random runs of 20,000 cycles found no difference.

These figures are sign-off's, from the release run of release 1.5.2, and ``make equiv`` proved both steps EQUIVALENT in the same run.

Pins
----

Signal pins are 0.20 um wide and reach 0.72 um into the die from its edge. The LEF carries each pin's antenna areas.

The ports, their edges, layers and the outline are those frozen at RTL freeze, and the floorplan places the pins within the spans below. The pin placer orders the pins by timing within their spans. Against release 1.5.1's abstract, 224 of the 257 signal pins have moved along their edges, by up to 117 um, none to another edge. The chip must take the pins from release 1.5.2's abstract. The abstract's check compares every pin with the GDS and the logic netlist, and passed on 260 pins in the release run of release 1.5.2.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - span (um from the south-west corner)
     - pins
   * - west
     - Metal3
     - y 769.9 to 807.7
     - ``fe_valid``, ``fe_sample_0``, ``fe_sample_1``, ``fe_blank``, ``fe_gain_step``
   * - east
     - Metal3
     - y 890.0 to 971.5
     - ``meas_valid``, ``meas_ready``, ``meas_data``
   * - north
     - Metal4
     - x 1,301.3 to 1,500.0
     - ``clk`` (x 1,308.5, the middle of the edge), ``pclk``, ``rst_n``, ``presetn``, ``apb_*``, ``scan_*``
   * - all
     - TopMetal1
     - the whole height
     - ``VDD``, ``VSS``

The spans are those of the pin centres in the final layout of release 1.5.2, which the abstract's check matched pin by pin. The abstract blocks Metal1 to TopMetal1 over the whole die, except for a cut-out of the layer's minimum spacing around each pin, so that the chip's wires reach the pins from outside the block. Signals use Metal2 to Metal5 inside the block.

Clocks
------

``clk`` and ``pclk`` are asynchronous to each other. A clock's insertion delay is the latest rising edge at any of its register or SRAM clock pins, as the clock-tree check (``make check-clock-tree``) reads it on the final layout. The check times one corner a session with sign-off's parasitics (the kit's via resistances and the corner's capacitance), without OCV derates, and counts from the clock edge at the input of the ``sg13g2_buf_4`` that the mission-mode SDC puts at the clock pin. The earliest sinks of ``clk`` are the SRAMs, which the tree drives 0.8 ns ahead of the registers' mean at the slow corner, by design (Raglan-ELR plan, SRAM clock latency). In the release run of release 1.5.2 the eleven SRAMs arrive 0.752 to 0.827 ns before the registers' mean of 1.866 ns at the slow corner, inside the check's band of 0.7 to 0.9 ns, and 0.297 to 0.346 ns before the mean of 0.813 ns at the fast corner.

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
     - 2.226
     - 1.000
     - 1.039 to 2.226
     - 0.468 to 1.000
   * - ``pclk``
     - 20 ns
     - 1.024
     - 0.443
     - 0.656 to 1.024
     - 0.270 to 0.443

The sink ranges are from the same check's log in the release run of release 1.5.2, and the earliest ``clk`` sink is the window SRAM of stations 2 and 3 at both corners. The registers alone span 1.655 to 2.226 ns at the slow corner and 0.702 to 1.000 ns at the fast corner. Against release 1.5.1 the latest register is 0.343 ns earlier at the slow corner, and the latest ``pclk`` register 0.644 ns earlier, since the routers now take the clock nets first; the paths to them were not traced. ``pclk`` reaches only the APB slave's 90 registers. Sign-off reads the worst transition at a register clock pin as 103 ps at the typical corner, against its limit of 150 ps. At the slow corner every pin of the clock network, tree buffers included, is at most 0.215 ns, against the limit of 0.23 ns (``make release-figures``).

The chip's timing reads the clock tree arcs of the Liberty views instead. These are timed on the SPEF views, which carry the same parasitics as the check, but from an ideal edge at the pin, without the SDC's driver and without derate. On the views of the release run of release 1.5.2, at the first entry of their tables the rising-edge arcs run from 0.972 to 2.159 ns for ``clk`` and from 0.601 to 0.978 ns for ``pclk`` at the slow corner, and from 0.445 to 0.977 ns and 0.251 to 0.428 ns at the fast corner (``make liberty-figures``). Each end is earlier than the check's figure, which includes that driver, by 0.067 ns for ``clk`` and 0.046 to 0.055 ns for ``pclk`` at the slow corner, and by 0.023 ns and 0.015 to 0.019 ns at the fast corner. The 3.0 ns limit is judged on the check's figure. Chip integration should balance the tree against the Liberty arcs, with its own driver at the pin. The port budgets count from the registers' mean arrival on the SPEF views, which is given with the port tables (Port budgets).

Timing views
------------

Each Liberty view is written with its own corner and SPEF alone, without the flow's aim at sign-off and without the SDC's port drivers, so that its arcs are those of the block as sign-off times it. The 5% OCV derate is inside the setup and hold arcs of the inputs, which set the late data against the early clock inside the block. The clock-to-output and clock tree arcs carry no derate, and the chip applies its own 5% cell delay derate to them as to any cell. The chip must set no cell check derate on the block. With these derates, the views agree with flat timing of the final netlist on its own parasitics within 6.1 ps at the slow corner and 6.8 ps at the fast corner (the views' timing check in the release run of release 1.5.2). They were compared at nine points of their tables, with a slew of 0, 0.3 or 1 ns on every input and a load of 10, 60 or 200 fF on every output, 9,054 figures at each corner. The views model the mission mode, with ``scan_mode`` and ``scan_en`` at 0.

The SDC views carry the block's transition limits in every mode, 1.0 ns on data and 0.23 ns on the clock network at the slow corner (Raglan-ELR plan, Timing budget).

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

Budgets count from the registers' mean clock arrival. The outside may use its budget, and the block may use the rest of the period after 0.2 ns of setup uncertainty. The tables below give the worst bit of each port at both corners with 5% OCV. They were timed by ``make port-table`` on the views of the release run of release 1.5.2, which are the netlist, each corner's SPEF view and the kit's Liberty of that corner, with the mission-mode SDC. Each corner is timed in a session of its own and chooses its own reference registers, as sign-off does. A setup slack is the margin that the block leaves on its side of the budget, and the last column is the most that the outside may use, the budget plus the lesser of the two setup slacks. Hold slacks are for an outside minimum delay of 0, which is the least hold budget at every port. The mean arrivals on the SPEF views agree with the clock-tree check's on sign-off's parasitics (Clocks) within 1 ps, where ``clk`` at the slow corner reads 1.865 against 1.866 ns.

The tightest ports are ``meas_ready``, with +0.564 ns of setup at the slow corner against its 3.0 ns (release 1.5.1: +0.564 ns), and the front-end inputs, with +1.256 ns against 4.33 ns. The least hold slack is +0.012 ns, on ``scan_in[3]`` at the fast corner. ``apb_paddr[1:0]`` and ``apb_penable`` reach no pin inside the block, because the APB slave ignores them, so they have no path to time.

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
     - +1.445
     - +1.859
     - +0.520
     - +0.181
     - 5.78
   * - ``fe_gain_step[1:0]``
     - out
     - clk
     - 4.33
     - +1.447
     - +1.858
     - +0.533
     - +0.185
     - 5.78
   * - ``fe_sample_0[15:0]``
     - in
     - clk
     - 4.33
     - +1.274
     - +1.785
     - +0.178
     - +0.046
     - 5.60
   * - ``fe_sample_1[15:0]``
     - in
     - clk
     - 4.33
     - +1.256
     - +1.780
     - +0.177
     - +0.043
     - 5.59
   * - ``fe_valid``
     - in
     - clk
     - 4.33
     - +1.354
     - +1.807
     - +0.238
     - +0.073
     - 5.68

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
     - +2.579
     - +3.116
     - +0.456
     - +0.148
     - 5.58
   * - ``meas_ready``
     - in
     - clk
     - 3.00
     - +0.564
     - +2.332
     - +0.629
     - +0.217
     - 3.56
   * - ``meas_valid``
     - out
     - clk
     - 3.00
     - +2.753
     - +3.191
     - +0.572
     - +0.189
     - 5.75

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
     - +10.702
     - +11.415
     - +0.232
     - +0.070
     - 18.70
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
     - +11.137
     - +11.549
     - +0.418
     - +0.128
     - 19.14
   * - ``apb_pready``
     - out
     - pclk
     - 8.00
     - +11.220
     - +11.582
     - +0.460
     - +0.141
     - 19.22
   * - ``apb_psel``
     - in
     - pclk
     - 8.00
     - +10.459
     - +11.250
     - +0.769
     - +0.288
     - 18.46
   * - ``apb_pslverr``
     - out
     - pclk
     - 8.00
     - +11.199
     - +11.573
     - +0.476
     - +0.149
     - 19.20
   * - ``apb_pwdata[31:0]``
     - in
     - pclk
     - 8.00
     - +10.739
     - +11.426
     - +0.226
     - +0.067
     - 18.74
   * - ``apb_pwrite``
     - in
     - pclk
     - 8.00
     - +10.904
     - +11.479
     - +0.491
     - +0.135
     - 18.90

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
     - +3.199
     - +4.259
     - +0.197
     - +0.012
     - 4.87
   * - ``scan_in[15]``
     - in
     - pclk
     - 5.00
     - +14.170
     - +14.557
     - +0.242
     - +0.058
     - 19.17
   * - ``scan_out[14:0]``
     - out
     - clk
     - 1.67
     - +2.729
     - +4.032
     - +0.512
     - +0.182
     - 4.40
   * - ``scan_out[15]``
     - out
     - pclk
     - 5.00
     - +14.395
     - +14.648
     - +0.311
     - +0.087
     - 19.39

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
     - +19.574
     - +19.835
     - none (asynchronous)
     - none (asynchronous)
     -
   * - ``rst_n``
     - in
     - none
     - 6.666 from the pin
     - +3.785
     - +5.528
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
     - 1.865
     - ``u_cross_rate.g_interferer[1].u_interferer.ram_address[3]$_DFF_P_/CLK``
     - 1.865
   * - ``pclk``
     - slow
     - 0.893
     - ``u_apb_slave.request_address[10]$_DFF_P_/CLK``
     - 0.853
   * - ``clk``
     - fast
     - 0.813
     - ``u_cross_rate.g_interferer[1].u_interferer.u_timebase.position[24]$_DFFE_PP0P_/CLK``
     - 0.813
   * - ``pclk``
     - fast
     - 0.376
     - ``u_apb_slave.request_address[10]$_DFF_P_/CLK``
     - 0.362


Resets
------

Both resets are active low and asserted asynchronously. Each is released through a two-register synchronizer in its own domain, and the core's reset then passes through a release register (``elr_reset_release``) for each floorplan region, which releases all the region's registers. ``rst_n`` and ``presetn`` must each be held low for at least four cycles of both clocks.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - synchronizer
     - release registers
     - bound from the pin (func)
   * - ``rst_n``
     - ``clk``, every unit but the APB slave
     - ``u_core_reset_sync``
     - ``u_release_regfile``, ``u_release_notch_bank``, ``u_release_cross_rate``, ``u_release_pair0`` to ``u_release_pair3``, ``u_release_correlator``, ``u_release_loop_unit``, ``u_release_record_fifo``
     - 6.666 ns
   * - ``presetn``
     - ``pclk``, the APB slave
     - ``u_apb_slave.u_reset_sync``
     - none
     - 20 ns

The core enters reset as soon as ``rst_n`` falls and leaves it on the third rising edge of ``clk`` after ``rst_n`` rises. The first two edges pass the release through the synchronizer, and on the third all release registers set together, so every region of the core leaves reset on the same edge. This is one cycle later than in release 1.3. The core's registers take their first new values on the fourth edge, which is also the first on which a sample can be accepted. The edge cases and the APB slave's view of the release are given in the interface (Raglan-ELR interface, Resets).

With ``scan_mode`` at 1 the synchronizers and the release registers are bypassed, and each reset pin drives the resets of its domain's registers directly. The tester then changes the resets only between shifts, within 40 ns of the pin.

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

The chip joins the straps from east-west TopMetal2 straps. The block's drop was judged with a feed point wherever an assumed chip strap crosses a block strap of its net: a VDD strap at y 50.4 um and then every 201.6 um, and a VSS strap at y 151.2 um and then every 201.6 um, which is 8 crossings a strap and 208 feed points a rail. The chip's straps must cross the block at these heights, or at a finer pitch, for the figure to hold. The feed points are written by ``scripts/feed_points.py`` into the sign-off configuration, and ``make check-feed-points`` found all 416 in the release run of release 1.5.2.

.. list-table::
   :header-rows: 1

   * - rail
     - allowed drop, block and chip grid together
     - block's own drop (sign-off)
     - left to the chip's grid
   * - ``VDD``
     - 3% (36 mV at 1.20 V)
     - 0.091% (1.09 mV)
     - 2.91%
   * - ``VSS``
     - 3%
     - 0.076% (0.91 mV)
     - 2.92%

The drop was judged statically at the typical corner with the workload's power of 54.517 mW, with ideal supplies at the feed points (sign-off in the release run of release 1.5.2). The worst drop on ``VDD`` is at a logic gate (``sg13g2_xnor2_1``) just east of the P2 pair, about 830 um from the west edge, and on ``VSS`` at a logic gate (``sg13g2_xor2_1``) above the P3 pair, about 2,220 um from it. The workload's power divides as follows.

.. list-table::
   :header-rows: 1

   * - part
     - power (mW)
   * - clock network, clock gates included
     - 15.076
   * - registers
     - 20.689
   * - combinational logic
     - 11.832
   * - SRAMs
     - 6.919
   * - total
     - 54.517

Of the total, 39.063 mW is internal power, 15.426 mW switching and 0.028 mW leakage (``make power-area`` on sign-off's power report in the release run of release 1.5.2). Glitch power is left out, because the activity comes from a simulation without cell delays. ``make power-area`` on the same layout gives the same total by cell group. The RTL's 273 clock gates, 372 cells after the clock tree's copies, put 14,887 of the 15,430 registers behind a gate, and the gates themselves draw 0.970 mW (``make power-area`` in the same run). The bypass's cells count with the combinational logic, and its ``scan_mode`` tree draws no dynamic power in mission mode.

Scan
----

There are 16 chains, which shift at 25 MHz with ``scan_en`` at 1. ``scan_mode`` at 1 bypasses the reset synchronizers and the release registers and replaces every SRAM wrapper's read data with its bypass word, in capture as in shift (SRAMs and scan coverage). The clock gates' test enables follow ``scan_en``, so every gate is open while shifting. No chain changes clock, and the SRAMs are not in the chains.

The tester must follow this procedure, which the block's three modes (``func``, ``shift`` and ``capture``) are timed for:

- ``scan_mode`` is held at 1 through a test, and ``rst_n`` and ``presetn`` are held inactive from the first shift to the last unload. They may change only between patterns.
- While shifting, both clock ports run at 25 MHz with their rising edges together, and ``scan_en`` is 1.
- For a capture, ``scan_en`` falls after the last shift pulse, at least one period before the first capture pulse. ``clk`` then gets its capture pulse, and ``pclk`` gets its own one period (40 ns) later. Either pulse may be left out, but the two must never come together, because the synchronizer and handshake registers between the domains would then race. ``scan_en`` rises after the last capture pulse, at least one period before the next shift pulse.
- Every input, ``scan_en`` included, changes between 2.5 ns and 10 ns after a rising edge at its clock's pin (``clk`` for the core's ports, ``pclk`` for the APB's and ``scan_in[15]``, either for ``scan_en``). Every output has settled 30 ns after that edge, 10 ns before the next one, and the tester strobes it after that.

The ``capture`` mode times every register's functional input at 40 ns with ``scan_mode`` at 1. Its paths between the clocks are bounded to one period with no hold check, which is true of the staggered pulses. ``scan_en`` is the one input it does not hold constant: its network, from the port to every scan flip-flop's enable and every clock gate's test enable, is timed against both clocks with the tester's 10 ns.

The constraints count these 10 ns, like every port budget, from the registers' mean clock arrival, which at the slow and fast corner is 1.865 and 0.813 ns after the ``clk`` pin's edge and 0.893 and 0.376 ns after ``pclk``'s on the views of the release run of release 1.5.2 (Port budgets). The procedure above counts from the pins instead. ``make test-windows`` gives, for each test-mode port, the window that the layout allows against its clock pin's edge at both corners, timed on the views with every port delay moved to the pin's edge: for an input, the earliest change after an edge that keeps that edge's capture (early) and the latest that the next edge still captures (late); for an output, the earliest and latest change after the edge. It fails if a window does not hold the procedure's. A ``scan_en`` change right at the ``clk`` pin's edge would miss hold at 10,239 test enables, the worst by 0.189 ns, at the fast corner (``make scan-enable-cases`` in the release run of release 1.5.2), which is why the procedure starts at 2.5 ns. ``apb_paddr[1:0]`` and ``apb_penable`` reach no register and have no window.

The table below was written by ``make test-windows`` on the views of the release run of release 1.5.2, and every input and output window holds the procedure (1,000 port lines of four tables).

The bench's capture test (``make scan-capture``) pulses the clocks in this order.

.. include:: test_windows.rst

In the release run of release 1.5.2 the ``scan_en`` pin drives one ``sg13g2_buf_16`` beside it, at the top of a tree of six levels and 2,271 buffers with a fanout of at most 8. The tree reaches all 15,430 scan flip-flops and 372 clock gates 1.517 to 2.636 ns after the port at the slow corner, from the earliest early arrival to the latest late one, and 0.719 to 1.250 ns at the fast corner. Against the tester's 10 ns from the registers' mean arrival it leaves at least +25.207 ns of setup slack at the slow corner and +0.583 ns of hold slack at the fast corner (``make scan-enable``).

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - registers a chain
   * - 0 to 14
     - ``clk``
     - 1,022 or 1,023 (15,340 in all)
   * - 15
     - ``pclk``
     - 90

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``, 15,430 registers in all, with no lockup latch and no inverting hop. ``make views`` writes each chain's order of registers to ``raglan_elr_scan_chains.txt``. The table is read from that file in the views of the release run of release 1.5.2.

SRAMs and scan coverage
~~~~~~~~~~~~~~~~~~~~~~~

The SRAMs are still outside the chains, and their BIST ports are tied inside the block (see SRAMs below). Each SRAM wrapper has a test bypass in the RTL (Raglan-ELR interface, SRAM test bypass). In scan mode a wrapper's read data is its bypass word, formed from the macro's own address, data and enables in the same cycle. At capture the 608 capture registers of the ``A_DOUT`` bits therefore load a known value, and the logic in front of the SRAMs is observed through them. The SRAM arrays themselves are reached only through the mission-mode function.

``scan_mode`` is 1 in every pattern, in shift and in capture, so the bypass's ``A_DOUT`` legs, its selects and the ``scan_mode`` tree can't be tested by scan. In the release run of release 1.5.2 ``make sram-cones`` finds 149 buffers and inverters and three gates whose output ``scan_mode`` fixes. A select stuck at 1 would replace every SRAM read in mission mode with the bypass word on a part that passed scan. These sites are covered only by a mission-mode read of every SRAM bit, which production test must include.

``make sram-cones`` counts the logic that scan can't test around the SRAMs from the final netlist and the kit's Liberty functions, with ``scan_mode`` held at 1 as a pattern generator holds it. Pins whose value the held port fixes, and paths that it blocks, count as untested. The table gives the final netlist of the release run of release 1.5.2 against release 1.2's, which had no bypass, both read with ``scan_mode`` held (SRAM cones under scan).

.. list-table::
   :header-rows: 1

   * - cells and sites
     - release 1.2
     - release 1.5.2
   * - scan registers only feeding SRAM inputs
     - 50 of 15,414
     - 0 of 15,430
   * - gates only feeding SRAM inputs
     - 64 of 70,700
     - 0 of 69,113
   * - buffers and inverters only feeding SRAM inputs
     - 269 of 28,913
     - 260 of 27,729
   * - tie cells only feeding SRAM inputs
     - 1,978 of 1,980
     - 281 of 1,454
   * - scan registers and buffers fed only from SRAM outputs
     - 608 and 6
     - 0 and 0
   * - buffers fixed by ``scan_mode``
     - 3
     - 149
   * - pins fixed and blocked by ``scan_mode``
     - 8 and 2
     - 950 and 710
   * - untested stuck-at sites
     - 3,466 of 414,101 (0.84%)
     - 2,461 of 404,443 (0.61%)

Sites are cell pins with two stuck-at faults each. On release 1.2 every ``A_DOUT`` bit was unknown to a pattern generator, so the 608 capture registers captured an unknown value, and the 64 gates of the window SRAMs' address select, 50 registers by their functional fanout and 269 buffers, mostly hold and repair buffers on SRAM inputs, could not be observed. On release 1.5.2 no register or gate is left only in an SRAM's input cone, and no ``A_DOUT`` bit reaches a register through a sensitized path while ``scan_mode`` is held. The sites that ``scan_mode`` fixes or blocks, 1,660 pins, are those of the bypass, of the ``scan_mode`` tree and of the reset bypass of the synchronizers and the release registers. What is left in the input cones are 260 buffers and 281 tie cells, which the bypass doesn't reach. Counted under each SRAM pin that they reach, 162 buffers stand in front of ``A_DIN`` and 71 in front of ``A_ADDR``, mostly hold and repair buffers, 23 on ``A_MEN``, ``A_REN`` and ``A_WEN`` and 6 on the SRAM clocks. The tie cells hold the BIST, byte mask and delay pins. A pattern generator run on the block should be expected to report about 0.61% of the sites as untestable. The estimate is structural. It ignores fault collapsing and ``scan_en``'s level at capture, and a pattern generator's ability to write and then read an SRAM.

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

Each ``A_DOUT`` bit reaches the logic through the bypass, which synthesis maps mostly to ``sg13g2_mux2_1`` cells and which passes ``A_DOUT`` while ``scan_mode`` is 0, so the chip must hold ``scan_mode`` at 0 in mission mode. The SRAMs' BIST ports can't be reached from outside the block, and the SRAMs' contents survive both resets.

Not checked
-----------

- The release run of release 1.5.2 ran sign-off whole with the release bars and every project check of the same make on one layout, and passed. It leaves out the DRC deck's extra rules, which ``signoff run --only drc,lvs`` ran on the same layout in the working build, and passed.
- Density and metal fill are the chip's. The block carries no fill, so the kit's density rules were not run on it.
- The SPEF views come from the router's extraction, whose capacitance read 3.0% above sign-off's extraction of the same layout at the same corner on layout run 7 (Hand-off views). On release 1.5.2's layout it reads 3.2% above, 1,177.1 pF against 1,140.1 pF at the slow corner, summed over every net of the slow SPEF view and of sign-off's slow extraction by ``make spef-totals`` in the release run of release 1.5.2. Resistance summed the same way reads 0.5% below. The timing views follow the SPEF views.
- The timing views model the mission mode alone, and leave out the SDC's exceptions with ``-to``, which only bound paths between the block's own clocks.
- The reference registers of the SDC views are chosen at the slow corner. Sign-off and ``make port-table`` choose them at each corner, and on the views of the release run of release 1.5.2 ``make port-table`` chose other registers than the SDC views for ``clk`` at both corners, and the same as they for ``pclk``. The budgets were not timed with the SDC views' own reference registers.
- The timing views were compared with flat timing at nine points of their tables, with one slew on clocks and data alike. Slews above 1 ns, loads above 200 fF and a clock slew that differs from the data's were not compared.
- The Liberty area is that of every cell, filler and decap cells included, and of the SRAMs. It is 4,016,049 um2 in both views of the release run of release 1.5.2 (``make liberty-figures``). Of this, the SRAMs take 893,910 um2 by the kit's LEF sizes in the final DEF (sign-off) and the standard cells without fill 1,969,402 um2 by their typical Liberty areas (``make power-area``), and most of the rest is filler and decap cells. The LEF gives the outline.
- LVS treats the SRAMs as black boxes, as the kit ships them.
- The abstract was not tried in a chip's router.
