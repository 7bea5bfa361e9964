Design review
=============

The plan was reviewed against the requirements before design work, and a second time later, by working concrete cases through it. Every finding of these two reviews was fixed in the plan except R12, whose reason is given. A third set of findings came from reading the landed flow, checks and records at closure, a fourth from reading release 1.0 as a chip team receives it, a fifth from reading release 1.1 the same way, a sixth from reading release 1.2 and repeating its sign-off, and a seventh from reading release 1.3 the same way. The plan of release 1.4 was reviewed before its work, and an eighth set of findings came from its layouts. The design change of release 1.2 has a row of its own, and the SRAM test bypass of release 1.3 was reviewed as a change to the plan. The last column names the testbench run (``+test=NAME``) or flow run that covers it, and its status on the design of the README's figures.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - R1
     - serious
     - If every window of the first group wrote instead of adding, all eight pulses of group 0 would overwrite the same 256 words and only pulse 7 would survive. A model written from the same words would agree with the RTL.
     - Only the first window of the first group of a stack writes. A stack starts at a group boundary.
     - ``stations``: depths 1 and 2 with a different amplitude on every pulse, bit-exact against the model. Passes.
   * - R2
     - serious
     - An interferer whose code has minus pulses would be doubled, not removed, by one fixed replica. A master's ninth pulse fell outside the eight windows.
     - A and B codes and group parity for each interferer, the scaled replica negated on minus pulses, and a ninth-pulse enable.
     - ``workload``: a coded interferer over A and B groups with its ninth pulse, every record against the model. Passes.
   * - R3
     - moderate
     - A 16-bit timebase fraction steps the rate by 15.3 ppm, so a 1 ppm offset drifts out of the tracking point within a stack.
     - 32-bit fraction, 52-bit signed sum and difference, still one cycle.
     - ``stations``: a station with a rate offset stays in lock over three updates, with bit-exact timebases at finer rates. A 1 ppm offset moves the sample point too slowly to show in a run of this length, so the drift itself is not simulated. The timebase wrap is the worst path at placement (+0.37 ns, runs/ first layout).
   * - R4
     - minor
     - With the results shifted out during the next pass, the last pass of a burst has none, and its record waits for the next stack.
     - The result shift has its own counter, started at the end of every pass.
     - Every run checks each lone update's latency against 105,600 / LANES cycles (6,318 measured at 16 lanes). Passes.
   * - R5
     - moderate
     - At 8 lanes, eight stations of depth 1 keep the correlator busy all the time, so an APB kernel access never completes.
     - A pending kernel access takes the port before the next update starts.
     - ``stations``: back-to-back updates with kernel accesses, and an assertion in every run on each kernel access's wait. Passes.
   * - R6
     - moderate
     - Writing a short GRI while the timebase stands beyond it gives two wraps one sample apart and a bogus record.
     - Settings are shadowed and act at a group boundary.
     - ``reprogram``: GRI and spacing rewritten in mid-group, next groups and records against the model. Passes.
   * - R7
     - moderate
     - ``presetn`` falling during a write cleared the held address and data while the core sampled them, and after release a new transfer completed on the stale acknowledge.
     - Holding registers without reset. The core performs a request only while it sees it, and the APB side waits for the acknowledge to fall after its reset.
     - ``apb_reset``: ``presetn`` in mid-traffic, also during a waiting kernel write, then an access right after release. It failed first, because the abandoned kernel write still held the port for a second update. The register file now withdraws a waiting access when the request falls, and the run passes.
   * - R8
     - moderate
     - A transfer whose setup phase fell in the last cycle of the slave's reset saw only the access phase and hung.
     - ``apb_pready`` low in reset, and a transfer also starts on an access phase with no transfer in progress.
     - ``apb_reset`` and ``core_reset``: accesses in the first cycle after each reset ends. Pass.
   * - R9
     - minor
     - A core reset inside the SRAM's setup window could clear the address and enables of a replica or kernel write in mid-setup.
     - Registers that drive SRAM inputs have no asynchronous reset.
     - ``core_reset``: ``rst_n`` during replica writes, then a read-back of every word. Passes.
   * - R10
     - serious
     - The north row needed 2.67 mm against a core of 2.66 mm.
     - The replicas became a face-to-face pair at the north-west corner, and the pin span is 200 um, so the rows need 2.43 and 2.15 mm.
     - Trial placement, and the floorplan check in CI (macros, halos, orientation, pin sides). Passes. The layout showed that the clock pin at the middle of the edge needs a core of 2.58 mm, not 2.45 mm; the 63% core is 2.60 mm wide.
   * - R11
     - moderate
     - From a pin in the north span the farthest sinks are 2.7 mm away, and a tree of 200 um buffer spacing reaches about 3.3 ns of insertion delay.
     - Clock pin at the centre of the north edge, a trunk of large buffers every 0.5 mm, then a tree of fanout 8, about 2.3 ns.
     - ``make check-clock-tree`` on the routed layout, which fails over 3.0 ns at the slow corner on every register and SRAM clock pin. It reads the layout with sign-off's parasitics. Layout run 10 (release 1.1) gives 2.207 ns at the slow corner and 1.007 ns at the fast one. Passes.
   * - R12
     - minor
     - The ceiling allows 200,000 cells, but this machine signs off about 150,000 at 130 nm, and LANES had nothing below 8.
     - LANES may go to 6 or 4 if 8 lanes exceed 150,000 cells. The ceiling stays, because it only bounds synthesis.
     - Trial synthesis cell count in runs/.
   * - R13
     - minor
     - The flag path was called 3 of 4 cycles. Counted from the front end's launch edge to its capture edge it is exactly 4, so no stage may be added.
     - The plan states 4 of 4.
     - ``core_reset`` at random sample spacing, and every other run: an assertion on each flag's edge. Port budgets in sign-off timing. Passes.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - C1
     - serious
     - At a rate of 1.00001 the integer timebase advances by two about every 100,000 samples. A window addressed by the timebase would skip a word, which keeps the previous stack's sum, and a window started on an equal compare could be lost whole.
     - A window opens when the timebase reaches or passes its position, and its own counter addresses it, once a sample. The replica windows work the same way.
     - ``stations``: rates of 1.001 and 0.999, which skip and repeat counts inside windows, bit-exact. A rate of 1.00001 skips its first count after 100,000 samples, too late for a run, and works by the same rule.
   * - C2
     - serious
     - With 19 integer bits, the sign of sum minus GRI is wrong for every GRI above 262,144 samples, so the timebase jumps and the group ends early.
     - 52-bit signed sum and difference, selected on the sign bit.
     - ``stations``: GRI 524,287 with the timebase preset near its wrap. Passes.
   * - C3
     - moderate
     - A replica of 256 entries read once a sample lasts 51 us, but an eLoran pulse peaks at about 65 us and lasts over 200 us, so most of an interfering pulse is never subtracted.
     - The replica holds the complex envelope, one entry for every eight samples (409.6 us), modulated onto the 100 kHz carrier before scaling. The blank window has the same length.
     - ``workload``: interferer pulses over their whole 2,048 samples, against the model. Passes.
   * - C4
     - moderate
     - New settings written in mid-stack took effect at the next boundary without ending the stack, so a window held groups of two transmitters, and a boundary between two writes ran one group with mixed settings.
     - Settings act together after a commit, at a group boundary. The unfinished stack is discarded and the next one overwrites.
     - ``reprogram``: settings written in mid-stack with and without commit. Passes.
   * - C5
     - moderate
     - Nothing said what happens to a record when the FIFO is full, and the correlator's results can not stall.
     - An update starts only with a reserved FIFO entry. Without one the station stays pending with its window intact and counts skipped groups.
     - ``stations``: ``meas_ready`` held low until the FIFO is full and beyond. Passes.

Closure findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - K1
     - minor
     - The frozen outline was a note in a comment only. A later flow could have moved the die without any check failing.
     - The die area is a goal of the specification's limits, 4,290,000 to 4,304,000 um2.
     - Sign-off's goals check in every whole run. Passes (closure run).
   * - K2
     - minor
     - The frozen core of 2,597.76 x 1,625.40 um was rounded up with ``ceil``, and its quotients by the site and row are whole numbers only to within floating-point error, so the built core gained a site and a row. The outline rested on rounding error.
     - The frozen core is the one built (2,598.24 x 1,629.18 um), snapped with a tolerance. The plan and the settings say where the figure came from.
     - The floorplan of the same netlist gives the same DIEAREA and rows, and every DEF of run 7 came out byte for byte (The flow's timing reading against sign-off's). Passes.
   * - K3
     - serious
     - Sign-off's rtl check failed on 4,688 lane registers. Its view of the RTL turns each one-bit unpacked copy array into a vector with element *i* at bit ``COPIES-1-i``, so it paired lane group *g* with the copy that feeds group 3-*g*.
     - The copies are packed vectors, numbered alike by every reader. Same function and registers.
     - The check alone on run 7 and on the recoded RTL, and the bench and ``make equiv`` (Sign-off's rtl check on the correlator's lane-control copies). Passes, 623 points resting on its random runs with a note.
   * - K4
     - moderate
     - The route gate passed any negative setup slack while ``route_setup`` was listed, so a regression of several nanoseconds would have landed.
     - A listed key carries a bound as the row's second word, and the gate passes a failing figure only up to it.
     - ``make route-gate-cases`` in CI fails the gate on a miss beyond its bound and on a key without one. Passes.
   * - K5
     - moderate
     - The flow read setup 0.85 to 0.93 ns below sign-off on every layout since run 6, because its aim counts late data 1.15 times and adds a coupling push that sign-off does not apply.
     - The repair margin and sign-off's reading are named settings. The final stage prints sign-off's reading, which the route gate judges, and the ``route_setup`` row is gone.
     - Correlation on run 7 at placement, after the tree, at global route and routed: +0.825/+0.123 ns against sign-off's +0.833/+0.092 ns (The flow's timing reading against sign-off's). Passes.
   * - K6
     - minor
     - The clean-sample broadcast from the cross-rate unit to the stackers was taken as the worst path.
     - In sign-off's reading the ``meas_ready`` port path is the worst, so the RTL keeps one broadcast.
     - Sign-off's slack check on run 7 and in the closure run. No change.
   * - K7
     - minor
     - CI did not run coverage, though the RTL is frozen.
     - Coverage is one of CI's sign-off checks.
     - ``make ci``. Passes.
   * - K8
     - moderate
     - The 3.0 ns insertion-delay limit was only printed by the clock-tree stage, on estimated wires.
     - ``make check-clock-tree`` reads the routed layout at the slow and fast corners and fails over the limit.
     - It failed on run 7 with its trunk made of delay cells (7.868 ns) and on an unrouted tree (Clock tree). Passes on the closure layout.
   * - K9
     - moderate
     - The tree builder clocked the SRAMs early by its own choice, 0.64 to 0.83 ns before the registers' mean at the slow corner, which helped the reads and spent the same time on the SRAM inputs.
     - The SRAM clock pins are fed after the trees at a designed 0.8 ns before the mean, derived in the plan, and checked within 0.1 ns.
     - ``make check-clock-tree`` (band) and ``make sram-paths`` (read and write setup and hold at both corners) in the closure run. Passes.
   * - K10
     - moderate
     - The plan puts the front-end port registers within 50 um of their pins, but placement did not hold them there. In run 7, 31 of 37 lay 53 to 278 um away.
     - Placement fixes them beside their west pins before the first global placement.
     - The floorplan check measures each register's distance on the placed and final layouts and failed on run 7; ``make fe-paths`` reports the ``fe_*`` paths at both corners (Front-end port registers at their pins). Passes.
   * - K11
     - minor
     - Every window and replica net leaves its pair's channel by a mouth, which made the long nets of run 2 and the 20% slew and load margins.
     - Trial with the inner macro of each pair facing the core. It lost on every global-route figure, so the channel arrangement stays.
     - ``make compare-layouts`` at placement and global route (Floorplan trial: inner macros facing the core). Not adopted.
   * - K12
     - serious
     - No whole run had signed off, and none had started from a clean checkout.
     - ``make signoff`` from a clean checkout, with the views and the project's own checks after it. The first attempts failed on a clock-tree fanout, an SRAM pin's slew and the port skew, each mended in the flow.
     - Closure run at ``89274b9`` under the release bars: SIGNOFF PASS, and every project check passed (Whole sign-off runs, Closure).
   * - K13
     - moderate
     - The timing views were written with the flow's aim kept in the final database, from the flow's quick extraction, several views in one session, with a SPEF at the slow corner only, and the abstract left open areas and covered its own pins.
     - Each view is written in a session of its own with one corner, without the aim or the SDC's drivers, on its corner's SPEF, and the abstract blocks every used layer with a cut-out at each pin.
     - ``make views`` checks each view before it stands: Liberty against flat timing within 20 ps, the abstract against the GDS, SPEF, SDC and netlists (Hand-off views). Passes.
   * - K14
     - moderate
     - Update throughput was measured on the RTL alone.
     - The workload run is repeated on the final netlist and its figure lines compared.
     - ``make throughput`` in CI and after sign-off (Gate-level checks of layout run 7). Passes.
   * - K15
     - moderate
     - The scan chains were only flushed, so a chain that shifts but captures the wrong function would pass.
     - A capture test loads all 16 chains, clocks once with ``scan_en`` low and unloads, against the synthesized netlist clocked alike.
     - ``make scan-capture``, seen to fail on a swapped gate and a tied scan input. Passes.
   * - K16
     - minor
     - Three mutants survived with no legal stimulus known.
     - Each is shown from the RTL to be beyond any input that the interface allows. The APB reset run was made harsher.
     - Mutation run of the fourth section (Mutation and coverage runs). Survivors 14, 17 and 31 stay listed.
   * - K17
     - minor
     - The GDS merge stops on a cell without layout, but KLayout then exits with status 0, so the stage could pass with a stale or missing GDS.
     - The rule removes the old GDS first and needs the new file and the script's closing line.
     - The merge without the SRAMs' GDS fails. Passes.

Release 1.0 findings
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - H1
     - serious
     - No mode timed scan capture, and the shift constraints dropped hold between ``clk`` and ``pclk`` as if the tester drove the clocks apart, while it pulses them together. At the fast corner ``clk``'s registers see their clock about 0.7 ns after ``pclk``'s, so a capture pulsed on both clocks at once races at the handshake and synchronizer registers. ``scan_en`` was constant in both modes, so its tree to every scan register and clock gate was never timed.
     - A ``capture`` mode (both clocks at 40 ns, ``scan_mode`` at 1) whose constraints follow the tester procedure of the integration notes: ``clk``'s capture pulse first and ``pclk``'s a period later, never together, so the crossings keep a one-period bound with no hold. ``scan_en`` is left free in capture and timed from its port with the tester's 10 ns against both clocks. The shift file gives the true reason for no hold between the clocks. The flow times shift and capture in every stage from placement on, so every hold repair sees them.
     - Sign-off in three modes at slow, typical and fast corners (release 1.1 run, layout run 10): capture setup +25.67 ns and hold +0.110 ns, SIGNOFF PASS. ``make scan-enable``: 15,414 scan enables and 264 clock-gate test enables, worst setup +25.690 ns (slow), worst hold +0.551 ns (fast). The floorplan check bounds the network's depth (five buffers on run 10). ``make scan-capture`` unchanged. Passes.
   * - H2
     - serious
     - The port budgets of the integration notes were measured on run 7's views, not on the delivered layout.
     - ``make port-table`` times every port on the delivered views at slow and fast, against the mean arrival, and fails on an untimed port or a negative slack.
     - ``make port-table`` on the release 1.1 views of layout run 10, in the integration notes (Port budgets) and the record (Port table of the release views). Passes.
   * - H3
     - moderate
     - Three insertion delays were given for one layout, and the clock-tree check read the router's own extraction, 0.30 ns below what the views give.
     - The clock-tree check reads the layout with sign-off's parasitics, and its report gives the one figure for each corner everywhere. On run 8 it then agreed with the SPEF views to the picosecond (2.371 and 1.157 ns).
     - ``make check-clock-tree`` on layout run 10: 2.207 ns slow, 1.007 ns fast. Passes.
   * - H4
     - moderate
     - The bench ran ``pclk`` at exactly three ``clk`` periods, so the crossing met one phase relation, and mutant 14 survived by 2 ps of it.
     - ``pclk``'s first edge is drawn from the seed, and the design bench adds ``apb_reset`` at 16.7, 18 and 21.3 ns and ``workload`` at 16.7 ns, which CI runs.
     - Mutation run with the new bench (Mutation and coverage runs, Other clock ratios): mutant 14 is caught at 16.7 ns, 27 of 30 by the design bench. Passes.
   * - H5
     - moderate
     - The flow's hold reading was 46 ps above sign-off's on the release layout, while its settings claimed 0.03 ns.
     - The reading takes sign-off's parasitics: the kit's via resistances and the capacitance scaled for each corner. The route gate's hold bound is 5% of the fast corner's mean register clock arrival, the early derate that the reading leaves out at port registers (release 1.5; before it, the 3 ps left on run 8).
     - ``make timing-reading`` at placement, tree, global route and routed, before and after (The flow's timing reading against sign-off's, Hold reading of release 1.0): routed hold within 3 ps on run 8, 0.4 ps on run 9 and under 1 ps on run 10, whose setup reading is 48 ps above sign-off and carried by the setup gate. Passes.
   * - H6
     - minor
     - The records said "tagged v1.0", but the landed repository carries no tag, and two cell counts were given without saying what each counts.
     - A release is named by its commit. Each cell count names its source.
     - README and release records. Done.
   * - H7
     - minor
     - The timing views covered the functional mode only and were compared with flat timing at one table point. The fast corner mixes SRAM models at -55 C with cells at -40 C without saying so.
     - A capture SDC view, a note on timing shift and capture flat from the netlist, SPEF and each mode's SDC, the Liberty views compared at three slews and three loads, and the mixed corner stated.
     - ``make views`` (Hand-off views, Release 1.1). Passes.
   * - H8
     - minor
     - The SRAMs' BIST ports are tied inside the block and the SRAMs are outside the chains, and nothing told the chip what that leaves untested.
     - The limitation and its effect are stated in the integration notes and the README, with an estimate from the final netlist. An SRAM bypass for scan is a later change with a review of its own.
     - ``make sram-cones`` on layout run 10: 50 scan registers, 64 gates and 1,159 buffers and inverters only feed SRAM inputs, and 608 capture registers and 66 buffers are fed only from SRAM outputs, 1.21% of the stuck-at sites. Done.


Release 1.1 findings
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - J1
     - moderate
     - The test-mode inputs are timed from the registers' mean clock arrival, 0.81 ns after the ``clk`` pin at the fast corner, while the integration notes told the tester that every input changes within 10 ns of a clock edge with no reference point. A ``scan_en`` change at the ``clk`` pin's edge would miss hold by about 0.26 ns at a gated register.
     - The integration notes state the reference of every window: the constraints count from the registers' mean clock arrival, given for each clock and corner, and the tester's procedure now counts from the clock pins, with every input changing 2.5 to 10 ns after its clock pin's edge. ``make test-windows`` gives each test-mode port's earliest and latest change against the ``clk`` and ``pclk`` pins at both corners from the views, and fails when a window does not hold the procedure's.
     - ``make test-windows`` on the views of layout run 14: 1,000 port lines in shift and capture at both corners within the procedure, the latest early time +1.706 ns (Integration notes, Scan). ``make scan-enable-cases`` on run 14: ``scan_en`` timed from the pins' edges misses hold by 0.100 ns at the fast corner, as it must. ``make test-windows-cases``, which CI runs, fails the procedure of release 1.1, a cut table and a late output. Passes.
   * - J2
     - moderate
     - The capture bench did not drive the written procedure: ``scan_en`` fell half a period before the capture edge, and every input changed 20 ns after an edge, while the notes said the bench follows the procedure.
     - The capture and shift benches drive the procedure on a 40 ns grid: every input changes 5 ns after the edge, ``scan_en`` falls two periods before ``clk``'s capture pulse and rises a period after ``pclk``'s, and ``pclk``'s pulse comes a period after ``clk``'s. Assertions in the benches fail the run on an input change outside 0 to 10 ns after the edge, on a capture pulse within a period of a ``scan_en`` change, and on the two clocks' capture pulses within a period of each other.
     - ``make scan-capture`` on layout run 14: 16 of 16 chains, 61,656 bits compared, 5,162 input changes and 8 capture pulses checked without a fault. ``make scan-capture-cases``, which CI runs, sees the benches fail on inputs 20 ns late, on no idle period before the capture and on both clocks in one edge (Gate-level checks, Capture on the tester's grid). Passes.
   * - J3
     - moderate
     - The integration notes' power section gave 81.5 mW and 0.10% and 0.09% of drop from an earlier run while claiming run 10's figures.
     - Every figure of the notes' power, IR, port, clock and view sections is taken from the delivered run and names it.
     - Notes compared with runs/signoff.csv and the release run's report (Release 1.2). The power, IR, port table, insertion delay and view-check figures are run 14's; the clock tree arcs of the Liberty views, the SRAM cone table and the Liberty area still give run 10's figures, named as such. Partly done.
   * - J4
     - moderate
     - Setup on the ``meas_ready`` path fell from +0.825 to +0.607 ns between releases 1.0 and 1.1, the front-end inputs from +0.990 to +0.868 ns, and the hold buffers after the tree rose from 606 to 1,147, with no mode named for them.
     - Traced on runs 8 and 10 (The flow's timing reading against sign-off's, The meas_ready path and the hold cells of release 1.1). The path lost 0.137 ns to one hold buffer that neither reading needed, 0.109 ns of setup time to a slow falling enable and 0.106 ns to an earlier capture clock at the entry gate copy. About 430 of the 541 hold buffers came from the test modes' scenes, which the repairs read up to 25 ps worse in hold than func under their 15% margin, while sign-off reads the three modes alike. The flow now repairs against sign-off's reading, where the test modes ask for no extra cells, and pads no end that meets its hold margin.
     - Layout run 14: ``make path-compare`` and ``make hold-cells`` (The flow's timing reading against sign-off's); ``meas_ready`` at +0.528 ns of setup in the port table of run 14 against +0.591 ns on run 10, and 119 hold cells against 4,124. The port's setup fell by 63 ps more; its path was not traced cell by cell again on run 14. Open in part.
   * - J5
     - moderate
     - The route gate's setup allowance of 48 ps was fitted to run 10 alone for an untraced gap, and the timing settings' comment on run 8 was wrong. A layout read 60 ps optimistic would pass the gate and fail sign-off.
     - Traced: the reading launches and captures port delays at the reference register's clock arrival without sign-off's 5% late derate, so it reads port paths up to 5% of the mean arrival above sign-off, and it reads other paths below sign-off because it counts inputs that switch together. The allowance is 5% of the largest mean arrival seen (0.10 ns), and the settings give the measured gaps of runs 8 to 10.
     - The gap on runs 8 to 14 (The flow's timing reading against sign-off's, The reading's setup gap, release 1.2): from -0.245 to +0.048 ns. ``make route-gate-cases`` fails a log read at +0.030 ns. Route gate on run 14: setup read at 0.177 ns, hold 0.032 ns, 6 of 6 passed.
   * - J6
     - minor
     - The README gave about 126,000 placed cells where run 10 has 130,567, the scan enable record's list of what went unchecked was stale, the sign-off configuration gave the APB chain's scan ports 1.67 ns where the constraints give 5.0 ns, and the release 1.1 record gave the mutant bars as 90%.
     - The README gives the delivered layout's count, the scan enable record lists what run 14 leaves unchecked, the configuration gives ``scan_in[15]`` and ``scan_out[15]`` 5.0 ns, and the record gives the bars as 26 of 30 and 14 of 20.
     - ``signoff run --only sdc`` on a trial layout of this release: 30 of 30 items, the new port entries matched. Done.

Release 1.2 design change
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - P1
     - moderate
     - The loop unit's 771 ungated registers drew 4.3 mW of the workload's 81.2 mW on layout run 10 while their data changed in no cycle of the workload (Power and area of release 1.1). Synthesis keeps each register's enable as a hold multiplexer, so no clock gate covered them.
     - Two clock gates in the loop unit: the capture registers of Z, I and E take their clock only with a valid result, and the datapath and record registers only while a station is updated. Each gate's enable covers every write of the registers behind it, so the function is unchanged. A gate's enable held at 1 by a fault changes no output, and one held at 0 stops the records.
     - Design bench 14 of 14, coverage unchanged (98.6% and 97.7%), mutants 27 of 30 and 18 of 20 with the same survivors, equivalence of RTL and final netlist, and workload power 71.0 mW on layout run 14 against 75.4 mW on run 11 without the gates. Done.

Release 1.2 findings
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - K1
     - serious
     - Several rows of the README's table, which claimed run 14, were run 10's: setup +0.607 ns (run 14: +0.311 ns), hold +0.110 ns (+0.029 ns), capture setup, the ``scan_en`` row and the insertion delay. The status said the design was unchanged in release 1.2, while ``2cbe306`` changed the loop unit.
     - Every row of the README's table is read from the delivered layout, the ECO of release 1.3, and names its run. The RTL history lists the freeze, ``47396bc``, ``2cbe306`` and the ECO's patch.
     - README rows against the release run's report, runs/signoff.csv and the project checks of the ECO's layout (Release 1.3). Done.
   * - K2
     - moderate
     - The worst setup path is the core reset's release through 36 buffers in series, recovery at an interferer's ``capture_pending``, +0.311 ns at the slow corner, and no record named the worst path.
     - A designed reset distribution is a flow change. Release 1.2's layout scripts are frozen for the ECO, so it waits for the next release. The release record names the worst path of every check, mode and corner.
     - Release 1.3 record, worst paths (sign-off's report): recovery +0.312 ns on the same path. Closed in release 1.4 by the release registers and the designed reset trees (M3): layout run 17 reads recovery +1.266 ns at the slow corner and removal +1.216 ns at the fast corner on sign-off's parasitics, no reset pin among the 20 worst setup ends and no string of single-load buffers (``make release-figures``; Release 1.4 record). On run 17 the release still started the worst setup path, into a clock gate's enable (N4), which release 1.5 closes.
   * - K3
     - moderate
     - After power recovery, data slews reach 2.24 ns, and an ``sg13g2_inv_1`` drives 204 fF on the worst data path of ``clk``. The constraints set no transition limit.
     - A derived transition limit in the constraints is a flow change and waits for the next release, for the same reason as K2.
     - Release 1.3 record, slews (``make eco-slews``, worst 20 pins before and after): 51 pins above 1.5 ns at the slow corner on the ECO's layout, the worst 2.257 ns at ``rebuffer7746/A`` (run 14: 43 pins, 2.260 ns). Closed in release 1.4 by the transition limits (M1, M2): no pin above 1.0 ns on data in any mode of layout run 17, with every case analysis lifted too (``make release-figures``), and sign-off's electrical check passes in the three modes (Release 1.4 record). Up to release 1.5 the release figures held only the registers' and SRAMs' clock pins to the clock limit of 0.23 ns and the clock tree's own pins to the data limit, so a tree pin over 0.23 ns passed them: read again with every clock network pin held to 0.23 ns, layout run 26 of release 1.5 has four over in every mode, the worst 0.390 ns, while sign-off's electrical check passed on it. Run 17 was not read again. Since release 1.5.1 the figures hold every clock network pin to 0.23 ns, CI runs them on its layout, and layout run 29 of release 1.5.2 reads the worst clock network pin at 0.215 ns and the worst data pin at 0.858 ns in every mode (Release 1.5.2 record). Done.
   * - K4
     - minor
     - Run 14's global-route overflow was not read, the release run was made in a checkout without the lock beside it, and the chain table, the Liberty clock arcs, the Liberty area and the SRAM cone table of the integration notes were run 10's.
     - Overflow read for run 14 and the ECO, the release run made in a checkout whose lock sign-off compares, and the four figures read on the delivered views (``make liberty-figures``, the chain table of ``make views``, ``make sram-cones``).
     - runs/runs.rst, Release 1.3 record and Integration notes. Done.

SRAM test bypass (release 1.3)
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - E1
     - moderate
     - The interferers sit inside ``elr_cross_rate``, which had no ``scan_mode`` input. A patch that added ``scan_mode`` only to the units named in the plan would leave both replica wrappers' select undriven, so the patched RTL would lack the replica bypass that the ECO database has, and equivalence would fail with ``scan_mode`` at 1.
     - ``scan_mode`` passes through ``elr_cross_rate`` to both interferers (eco/sram_bypass.patch).
     - Sign-off's rtl on the ECO database with ``scan_mode`` free: 7 of 7. In release 1.3 the equivalence of the ECO netlist with the patched RTL's synthesis and of that with the patched RTL, both with ``scan_mode`` free: EQUIVALENT twice; from release 1.3.1 ``make eco-check-equiv`` proves the patched RTL equal to the logical ECO netlist and that equal to the final netlist, with ``scan_mode`` free (L1). Sign-off's equiv left 27 product registers of interferer 0's multiplier undecided between two syntheses of it, open on a 'tool:' row in release 1.3, and passes from release 1.3.1 on the logical ECO netlist (L1). ``make sram-bypass`` passes on both replica SRAMs with the other nine. Done.
   * - E2
     - moderate
     - Not every ``A_DOUT`` net ends at a capture register, and a mux placed at the register would need long taps of ``A_DIN``.
     - Each mux sits at its ``A_DOUT`` pin and drives the existing net, buffers included. Every tap stays at the macro. The address and enable pins lie mid-edge, up to 380 um from ``A_DIN[0]``, so they reach the XOR gates through a buffer at the pin: tapped directly, they put ``A_ADDR`` at 0.870 ns against its 0.595 ns limit in the first ECO trial.
     - ``make eco-measure`` before and after: worst SRAM input slew 0.321 ns before and 0.443 ns after (``A_DIN[6]`` of window SRAM 5, limit 0.595 ns at the slow corner); the SRAM read paths' worst setup slack 0.914 ns before and 0.747 ns after, both at the kernel SRAM. Sign-off's electrical check passes. Done.
   * - E3
     - moderate
     - ``scan_mode`` is 1 in every pattern, so the muxes' ``A0`` legs, selects and the ``scan_mode`` tree are untestable by scan, and a count that treats paths blocked by ``scan_mode`` as observed overstates the gain.
     - ``make sram-cones`` holds ``scan_mode`` at 1 and counts the sites that it fixes or blocks as untested. The integration notes state that a mission-mode read of every SRAM bit, which production test must include, is their only cover.
     - ``make sram-cones``: 0.84% of stuck-at sites untested on run 14 and 0.83% on the ECO netlist with ``scan_mode`` held, 0.49% if read free; its bypass case and a constant on no port fail as they must (``make sram-cones-cases``). Done.
   * - E4
     - minor
     - 608 mux2_1 and 110 xor2_1 are 12,628 um2, and 608 selects at a fanout of 8 need at least 89 buffers: about 810 cells, not 750.
     - Figures corrected in the plan. The ECO added 110 tap buffers for E2 and 92 select buffers.
     - Sign-off's cells_added: 922 (920 by the ECO script and 2 hold buffers), against the goal of 1,200; cell area 1,956,807 um2. Done.

Release 1.3 findings
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - L1
     - serious
     - Sign-off's equiv left 22 to 27 product registers of interferer 0's multiplier undecided, and release 1.3 stood unsigned on a 'tool:' row. The patch changes nothing in that cone, but the ECO's synthesized netlist was a new synthesis of the whole patched RTL, which maps the unchanged multiplier anew (1,142 cells in its cone against release 1.2's 1,070), so the check was asked to prove two syntheses of untouched logic equal. The three tries were one approach at three time-outs.
     - The ECO's synthesized netlist is the logical ECO: release 1.2's synthesized netlist with the 608 muxes and 110 XOR gates added by query (eco/logical_eco.tcl, ``make eco-logical``), every other cell and name as release 1.2's synthesis left it. The equivalence tool proves the patched RTL equal to it with ``scan_mode`` free, sign-off's equiv proves it equal to the layout, and sign-off's rtl compares the layout with the patched RTL. The 'tool:' row is removed.
     - Sign-off's equiv on the ECO's layout: 6 of 6 in 38 s, 15,414 of 15,414 registers proved (``--only equiv`` on the working build), and 6 of 6 in the release run, which ended SIGNOFF PASS under the release bars (Release 1.3.1). ``make eco-check-equiv``: the patched RTL against the logical ECO netlist EQUIVALENT in 15 s in the release run, and the logical ECO netlist against the final netlist EQUIVALENT register by register. ``make eco-logical-cases``: a mux with swapped legs ends NOT-EQUIVALENT; an XOR on the wrong address bit ends with no answer at the case budget, which fails the proof but names no difference (listed as a weakness). ``make eco-identity``: the ECO stage's final DEF equals release 1.3's byte for byte and its GDS differs in its date records alone. Done.
   * - L2
     - minor
     - The integration notes gave a SPEF capacitance difference of 3.2% summed by hand, which no target reproduced.
     - ``make spef-totals`` sums every net's total capacitance and resistance of the slow SPEF view and of sign-off's slow extraction in a whole run's folder (scripts/spef_totals.py), and the notes quote its output; a view without its unit, with a net left open or with a line that is not read fails (``make spef-totals-cases``).
     - ``make spef-totals`` in release 1.3.1's release run: capacitance +3.2% (1,206.6 against 1,169.2 pF at the slow corner, 1,077.3 against 1,044.0 pF at nominal RC), resistance -0.5%; its bad cases fail (Release 1.3.1). Done.
   * - L3
     - moderate
     - 1,785 repair buffers sit on tie nets (12,140 um2), and 2,949 registers stay outside every clock gate with 12.8 mW of internal power in groups that have an RTL enable.
     - Ties placed per load group by the flow, with no buffering of constants, and the RTL's enables used for clock gating. A flow and RTL change, which needs a new full layout, so it waits for the next release together with K2 and K3.
     - Closed in release 1.4 (M4 and the clock gates of the plan, Clocks, resets and modes): layout run 17 holds 1,457 tie cells and no buffer on a tie net (release 1.3.1: 1,980 and 1,785), and 14,881 of 15,424 registers stand behind a clock gate in synthesis (12,465 of 15,414); power and registers by group before and after are in the Release 1.4 record. Done.

Review of the release 1.4 plan
------------------------------

The plan of release 1.4 (a new full layout with the SRAM test bypass in the RTL, a designed reset distribution, transition limits, ties at their loads and clock gates on the RTL's enables) was reviewed by working cases through it before its work. No serious fault was shown, and the plan was fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - M1
     - moderate
     - With the transition limits in the functional constraints alone, ``shift`` and ``capture`` would set none, sign-off holds ``max_slew_ns`` in every mode, and the flow repairs each mode as its own scene. Constant nets count too: release 1.3 read 2.543 ns on the ``scan_mode`` tree and 0.91 ns on the ``scan_en`` port net.
     - Both limits stand in one constraints file that the three mode constraints read. The ``scan_mode`` and ``scan_en`` trees are built by the flow's tree builder and held by each stage's slew check with the constants lifted (Reset distribution and ties).
     - Sign-off's sdc and electrical checks pass in the three modes of layout run 17; ``make release-figures`` lists the worst 20 pins of each mode with and without case analysis, none over its limit, the ``scan_mode`` tree at 0.28 ns and the ``scan_en`` tree at 0.82 ns in the flow's final reading (Release 1.4 record). The clock tree's own pins were then held to the data limit (K3); layout run 29 of release 1.5.2 meets both limits in the three modes with every clock network pin held to 0.23 ns (Release 1.5.2 record). Done.
   * - M2
     - minor
     - A clock pin at 0.40 ns at the slow corner meets a 0.5 ns clock limit but reads over sign-off's 150 ps at the typical corner, whose slow-to-typical ratio is under 2.24.
     - The clock limit at the slow corner is derived from the 150 ps at the typical corner and the clock buffers' least slow-to-typical ratio of 1.54: 0.23 ns (Timing budget).
     - Sign-off's clocks check (clock_slew_ps) on layout run 17 and the release run (Release 1.4 record). Done.
   * - M3
     - minor
     - A dozen release registers with two or three pins each on the synchronizer's output exceed the fanout of 8, and a reset net left to repair strings buffers as in K2. The synchronizer stood at the north-east clock tap, 2.4 mm from the far stacker channel.
     - The synchronizer is fixed at the core's centre, a tree of its own feeds the ten release registers, each release register stands at the centre of its loads, and each region's tree has fanout 8 or less a stage, dont_touch nets and a row of delay cells at its root that keeps removal (N1).
     - ``make release-figures`` on layout run 17: recovery +1.266 ns at the slow corner, removal +1.216 ns at the fast corner, no reset pin among the 20 worst setup ends, widest reset net 8 loads, no string of single-load buffers (Release 1.4 record). Five of the 20 worst setup paths still started at a release register (N4), and none does on layout run 25 of release 1.5 (Release 1.5 record). Done.
   * - M4
     - minor
     - At the floorplan one tie cell drives 9,198 pins, 8,576 of them reset pins of registers without a reset, against 1,978 tied wrapper pins, so the plan's tie groups and its saving at the floorplan were wrong.
     - The tie groups are stated as found, ties are cut after placement into groups of at most 8 loads within 200 um, and the floorplan's utilization counts synthesized cells and macros.
     - Layout run 17: 1,457 tie cells for 10,631 tied pins, no buffer on a tie net; ``make check-floorplan`` passes at 62% at the floorplan, against the frozen outline (Release 1.4 record). Done.
   * - M5
     - moderate
     - The design's bench drives ``scan_mode`` at 0, so no mutant in the bypass or in the release registers' scan path can be caught, and release 1.3 caught exactly its bar of 26 of 30.
     - The bench gains ``+test=scan_bypass``, which sets ``scan_mode`` with ``scan_en`` at 0 and checks the bypass words that the register file reads and the records' fields that no SRAM word reaches; every other run is unchanged.
     - The new run fails on release 1.2's RTL (``KERNEL word 85 read 0x00000000``) and passes on release 1.4's; sign-off's mutants check on release 1.4's RTL: 27 of 30 and 18 of 20 by the design's bench (Release 1.4 record). Bits 9 to 0 of the words and the window SRAMs' bypass are not checked by it, since the interface does not fix the inputs after an access (listed in the README). Done.

Release 1.4 findings
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - N1
     - moderate
     - The plan expected recovery and removal to keep more than 1 ns each from a compact tree. Removal at a reset pin is the release register's clock-to-output and the tree's delay less the clock skew and the removal time, so a tree that spans under 1 mm gives about 0.4 to 0.6 ns at the fast corner: 0.52 ns behind the clock tree on the first trial, and release 1.3.1 read 0.336 ns.
     - A row of delay cells (sg13g2_dlygate4sd3_1) at the root of every reset tree, three and then four after a routed layout read 0.925 ns of removal with three, which recovery at the slow corner can pay for (Timing budget).
     - Layout run 17 with four cells: removal +1.216 ns, recovery +1.266 ns (``make release-figures``). Done.
   * - N2
     - moderate
     - A clock gate's copy served registers both in a pair's channel and in the core below the inner macro, and its tree's wire ran round the macro: 1.121 ns at ``clkbuf_0__000659__tap_nw/A`` at sign-off on layout run 16, over the 1.0 ns limit.
     - Registers of a gate in a channel and in the core outside it get copies apart at the clock tree stage.
     - Sign-off's electrical check fails on run 16 and passes on run 17 (Release 1.4 record). Done.
   * - N3
     - minor
     - The APB reset's removal at the fast corner reads +0.333 ns on layout run 17; its synchronizer drives the APB slave's 41 reset registers directly, outside the designed reset distribution.
     - None in this release: sign-off's slack check passes, and the 1 ns goal was set for the core reset.
     - ``make release-figures`` lists it apart. Open, listed in the README.
   * - N4
     - moderate
     - The loop unit's state gates are open while their registers' reset is low, so their enables read the region's reset. Behind the delay row of N1 that reset reaches them about 3.5 ns after the clock edge at the slow corner, and five of the 20 worst setup paths of layout run 17 run from ``u_release_loop_unit`` into those enables, the worst at +0.323 ns at sign-off. No reset pin is among them, which is what the release figures first counted.
     - The release figures count a path by its start too. From release 1.5 every logic load of a release register, mostly such enables, hangs on a branch of its own that a buffer beside the register drives ahead of the delay row, and reset pins alone stay behind it (Reset distribution and ties).
     - ``make release-figures`` at ``50865d4`` on run 17's layout: 5 reset paths among the worst 20, the worst +0.297 ns on sign-off's parasitics. Layout run 18, with the register file's shadow gates also open in reset and no branch, read -0.102 ns on such a path; on layout run 25 of release 1.5 none of the 20 worst setup paths in any mode starts at a reset register, recovery is +1.374 ns and removal +1.269 ns (``make release-figures``; Release 1.5 record). Done.

