Design review
=============

The plan was reviewed against the requirements before design work, and a second time later, by working concrete cases through it. Every finding below was fixed in the plan except R12, whose reason is given. The last column names the testbench run (``+test=NAME``) or flow run that covers it, and its status on the design of the README's figures.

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
     - Clock-tree run with the insertion-delay script at the slow corner. Layout run 7 gives 1.93 ns after the clock-tree stage and 1.95 ns at sign-off. Passes.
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
