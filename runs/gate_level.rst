Gate-level checks of layout run 7
=================================

These checks take the final netlist of layout run 7 (RTL of ``5f3ca22``,
rebuilt at ``b809cba`` with 8 threads), which is scan-inserted and routed,
and run it on the kit's cell and SRAM models without delays. They cover what
sign-off does not judge: the update throughput measured on the netlist, the
scan chains as they stand in the final database, and scan shift and capture.
Every figure below comes from that build.

Throughput
----------

``make throughput`` runs the design bench's workload run (``+test=workload``
with ``+period_ns=6.666``, as the design description gives it) once on the
RTL and once on the final netlist, with ``scan_mode`` and ``scan_en`` low.
The netlist has no packages, so the bench takes its sizes from the RTL's
``elr_pkg`` and ``elr_carrier_pkg``. Both runs must end with ``BENCH PASS``,
print the same ``update_cycles``, ``lanes`` and ``update_latency``, and keep
update_cycles x lanes within the update goal of 105,600 cycles. A missing
line, a differing figure or a failed run stops the target.

=====================  ======  =============  =======
Figure                 RTL     Final netlist  Limit
=====================  ======  =============  =======
update_cycles          6,237   6,237
lanes                  16      16
update_latency         6,318   6,318          6,600
update_cycles x lanes  99,792  99,792         105,600
=====================  ======  =============  =======

The latency limit is 105,600 / 16, which the bench applies to each lone
update. The target takes 64 s, most of it in the netlist run. The lines of
both runs, and the comparison::

  test workload, LANES 16, clk 6.666 ns
  FIGURE update_cycles 6237
  FIGURE lanes 16
  24 records in 3 bursts, largest interval 6237 cycles
  24 records checked, 0 correlations at the accumulator limit
  FIGURE update_latency 6318
  BENCH PASS

  figure                   rtl     netlist
  update_cycles           6237        6237
  lanes                     16          16
  update_latency          6318        6318
  build/tests/throughput/rtl.log: update_cycles x lanes = 99792, limit 105600
  build/tests/throughput/netlist.log: update_cycles x lanes = 99792, limit 105600
  compare_figures: 0 faults

Sign-off's gate-level check (``signoff help function``, section gatesim)
runs every run of the design bench, and no other: the workload, stations,
reprogram, apb_reset, core_reset and span_restart runs, each on the
synthesized netlist and on the final netlist, from three random starts and
from all ones. It builds them in Verilator with cells from Liberty and no
delays, and the bench ties ``scan_mode`` and ``scan_en`` low itself. The
extra bench, the deep-stack run, is not run there. The check judges pass or
fail alone. We ran it with ``--only gatesim`` on this build (two of its
twelve lines shown)::

  PASS  gatesim      12 of 12 items passed, 680 s
        pass synth/test=workload: passes from seed1, seed2, seed3, ones
        pass final/test=workload: passes from seed1, seed2, seed3, ones

All eight of its workload runs print ``FIGURE update_cycles 6237``.

Scan chains
-----------

``make scan-chains`` reads the final DEF with OpenROAD and follows every
chain from ``scan_in[n]`` through buffers, inverters and latches to the
scan inputs of registers and on to ``scan_out[n]``. It writes the scan chain
view for chip integration, ``build/views/raglan_elr_scan_chains.txt``: a
table of each chain's ports, clock, length, lockup latches and inverting
hops, then each chain's registers in order from ``scan_in``. It fails on a
chain that breaks, forks or ends on another port, on a register that is on
no chain, and on a change of clock with no lockup latch between.

=====  ====================  =====  ======  ==============
Chain  Ports                 Clock  Length  Lockup latches
=====  ====================  =====  ======  ==============
0      scan_in/out[0]        clk    1,021   0
1      scan_in/out[1]        clk    1,022   0
2      scan_in/out[2]        clk    1,021   0
3      scan_in/out[3]        clk    1,022   0
4      scan_in/out[4]        clk    1,022   0
5      scan_in/out[5]        clk    1,021   0
6      scan_in/out[6]        clk    1,022   0
7      scan_in/out[7]        clk    1,021   0
8      scan_in/out[8]        clk    1,022   0
9      scan_in/out[9]        clk    1,022   0
10     scan_in/out[10]       clk    1,021   0
11     scan_in/out[11]       clk    1,022   0
12     scan_in/out[12]       clk    1,021   0
13     scan_in/out[13]       clk    1,022   0
14     scan_in/out[14]       clk    1,022   0
15     scan_in/out[15]       pclk   90      0
=====  ====================  =====  ======  ==============

All 15,414 scan registers are on a chain. The core chains are balanced to
one register (1,021 to 1,022). Chain 15 holds the whole APB domain, 90
registers, so the longest chain is 11.4 times the shortest. Since the chains
shift together, a pattern takes 1,022 shift cycles, set by the core chains.
No chain changes clock, so none needs a lockup latch, and no hop between two
registers inverts the data. The lengths equal those that the scan step wrote
into the placement log.

Scan shift
----------

``make scan-sim`` passes on the final netlist, 16 of 16 chains. With
``scan_mode`` and ``scan_en`` high and both clocks at 25 MHz, it shifts 3,070
cycles (the longest chain and 2,048 more) into every chain at once. Each bit
on each ``scan_in`` is drawn at random by the simulator, with seed 1. Each
chain's output is compared with its input, delayed by the chain's length
from the placement log, from the first bit that has passed the whole chain
on: 2,048 or 2,049 bits on a core chain and 2,980 on chain 15, 33,706 in
all. From its last 64 bits the testbench also measures each chain's length
and the ``scan_in`` it comes from, which would show a crossed pair.

Scan capture
------------

``make scan-capture`` loads all 16 chains of the final netlist with random
bits, sets ``scan_en`` low for one rising edge of ``clk`` and then one of
``pclk`` a period later, and unloads the chains while the next pattern goes
in. ``scan_mode`` stays high and the reset ports stay high. It runs four
patterns, drawn by the simulator with seed 1.

The expected capture comes from the synthesized netlist, which the
equivalence checker proves equal to the final netlist and whose registers
have the same names and polarity. It runs in the same simulation, on the
same inputs. Before each capture its registers are given the loaded state
one by one, through the data and clock wires inside the kit's register
model, and its clocks then rise with the device's. Its registers after the
capture give the expected bits. The SRAMs are not on the chains, so their
outputs are forced to the same random words in both netlists, and the
functional inputs are drawn again for each pattern. The table of register
order comes from the final DEF, read afresh by the scan chain script.

The testbench checks three things on every chain and pattern: the state
read by name from the device after the load, the unloaded bits against the
expected ones, and the state read by name after the capture. An unknown bit
in either netlist fails the chain.

::

  4 patterns of 1022 shift cycles on 16 chains, 15414 registers
  chain  0  length 1021  bits 4084  changed  371  wrong: load 0, unload 0, by name 0  unknown: 0, in reference 0  passed
  chain 13  length 1022  bits 4088  changed 1037  wrong: load 0, unload 0, by name 0  unknown: 0, in reference 0  passed
  chain 15  length   90  bits  360  changed   39  wrong: load 0, unload 0, by name 0  unknown: 0, in reference 0  passed
  61656 bits compared, 8092 of them changed by the capture
  scan_capture: 16 passed, 0 failed

The check takes 123 s, of which the scan chain table takes 18 s. The
throughput check adds 64 s. Both now run in CI and in ``make signoff`` next
to the scan shift simulation.

Seen to fail
------------

Each new check was run once on a bad input, made outside the repository
from the files of this build.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - DEF with the scan input of chain 3's register 500 cut
     - scan chains: 3 faults (chain 3 ends after 499 registers, 523 scan
       registers on no chain)
   * - DEF with chain 15 hung on the end of chain 14
     - scan chains: 5 faults, among them ``u_apb_slave.request_address[1]$_DFFE_PP_
       on pclk follows a register on clk with no lockup latch``
   * - DEF with a latch in chain 3
     - passes, with 1 lockup latch in chain 3's row
   * - Final netlist with the XOR gate before lane 1's ``product[10]`` made
       XNOR
     - scan_capture: 15 passed, 1 failed (chain 12, position 868, 3 wrong
       bits in 4 patterns)
   * - Final netlist with the scan input of chain 3's register 500 tied low
     - scan_capture: 12 passed, 4 failed (1,032 wrong loaded bits and 1,987
       wrong unloaded bits on chain 3)
   * - Chain table with chain 0's positions 10 and 11 swapped
     - scan_capture: 15 passed, 1 failed (2 wrong loaded bits in pattern 2)
   * - Design description without the workload run
     - ``throughput: ... runs no +test=workload``
   * - Netlist log with update_cycles 6238
     - ``FAIL update_cycles differs: 6237 against 6238``
   * - Netlist log without its update_latency line
     - ``FAIL ... has no FIGURE update_latency line``
   * - Netlist log with update_cycles 6601
     - ``FAIL ... update_cycles x lanes is 105616, over 105600``

The cut scan input also fails chains 2, 4 and 15, whose captures read
registers of chain 3 that were loaded with other bits than the reference.
The swapped table is caught by the read after the load alone, since both
registers hold their state through the capture.

Weaknesses and what went unchecked
----------------------------------

- The workload run also passes on the netlist with the XNOR fault, so its
  records do not observe that product bit of lane 1. The throughput check
  confirms the figures and says little about function, which the equivalence
  proof and sign-off's gate-level runs cover.
- The capture test gives state to the reference through wires inside the
  kit's register model (``delayed_D`` and ``delayed_CLK``). Another model
  of the registers will stop it at compile time.
- The equivalence proof holds ``scan_mode`` at 0, while the capture runs
  with it at 1, so the reset bypass is compared only on the four patterns.
- SRAM reads and writes in capture, the reset ports in scan mode and a
  capture with both clocks on one edge are not tested. Four random patterns
  change 13% of the compared bits, and no fault coverage is measured.
- All runs are without delays. Shift timing rests on sign-off's shift mode,
  and capture timing on its mission mode.
- The capture testbench runs on the project's simulator alone, since it
  forces wires inside the cell models. Sign-off's Verilator runs do not
  include it.
- ``make views`` does not write the scan chain view yet, so the hand-off
  folder lacks it until the target is wired in.

Closure layout
--------------

The same checks ran on the final netlist of the closure layout (run 8,
``7270b60``), after the release run of sign-off in ``make signoff`` from a
clean checkout (Whole sign-off runs, Closure)::

  figure                   rtl     netlist
  update_cycles           6237        6237
  build/tests/throughput/netlist.log: update_cycles x lanes = 99792, limit 105600
  compare_figures: 0 faults
  scan_shift: 16 passed, 0 failed
  61656 bits compared, 9061 of them changed by the capture
  scan_capture: 16 passed, 0 failed
  16 chains, 15414 registers of 15414 scan registers; longest 1022, shortest 90 (11.36 to 1)

The chains have the lengths of run 7: chains 0 to 14 on ``clk`` with 1,021
or 1,022 registers, chain 15 on ``pclk`` with 90, no lockup latch and no
inverting hop. The scan shift shifts 3,070 cycles of random bits at 40 ns
(seed 1) through all 16 chains and checks 33,706 bits. Sign-off's gatesim
check passed on the synthesized and final netlists of this layout (12 of
12 items).

Capture on the tester's grid, release 1.2
-----------------------------------------

The capture test of release 1.1 did not drive the procedure that the
integration notes give for the tester (Integration notes, section Scan),
although the notes said it did. In that bench ``scan_en`` fell 22 ns after
the last shift edge and 20 ns before the capture edge, and ``scan_in`` and
the functional inputs changed 20 ns after an edge. The procedure asks for
every input to change between a clock edge and 10 ns after it, and for
``scan_en`` to fall at least one period before the capture pulse, and the
capture constraints budget the inputs that way. The shift bench had the same
fault, since it drove ``scan_in`` on the falling edge.

Both benches now run on a tester cycle of 40 ns that starts on the ideal
rising edge of both clock ports, where the shift and capture constraints put
them, whether or not a port is pulsed in that cycle. A pulse rises on the
edge and falls 20 ns later. Every input, ``scan_en``, ``scan_mode`` and the
resets included, changes 5 ns after the edge, and ``scan_out`` is read 35 ns
after it. A capture runs over six edges, counted from the last shift pulse
of the load:

====  =============================  ===================================
Edge  Clock pulses                   At 5 ns after the edge
====  =============================  ===================================
0     last shift pulse, both clocks  ``scan_en`` falls
1     none
2     ``clk`` capture pulse
3     ``pclk`` capture pulse
4     none                           ``scan_en`` rises
5     none                           next pattern's functional inputs and
                                     first ``scan_in`` bits
6     first shift pulse of the
      unload, both clocks
====  =============================  ===================================

``scan_en`` is thus steady for 75 ns before ``clk``'s capture pulse, for
45 ns after ``pclk``'s and for 75 ns before the next shift pulse. The test
starts with ``scan_mode`` at 1 and both resets low, set 5 ns after the first
edge. The resets rise four cycles (160 ns) later, and the first shift pulse
comes two edges after that. The shift bench lets both clocks run and drives
``scan_in`` only, since it ties every other input.

Assertions in the benches check the timing as driven. Every change of an
input must come 0 to 10 ns after the last edge of the tester cycle.
``scan_en`` must not change within a period after a capture pulse, and a
capture pulse must not come within a period after a change of ``scan_en``.
A capture pulse is a rise of ``clk`` or ``pclk`` while ``scan_en`` is not 1,
and it must come at least a period after the other clock's last rise, which
also fails the two clocks rising together. A failed assertion is an
``$error``, so the simulator exits 1 and the target fails even when every
chain passes. The first ten faults are shown and all are counted.

Seen to fail
~~~~~~~~~~~~

Plusargs move the bench off the procedure, and ``make scan-capture-cases``
runs the four cases listed in ``tests/cases/scan_timing.txt`` with one
pattern each. Every case must end with exit status 1, reach the bench's
timing line and print its own message, or the target fails. It reuses the
file lists that ``make scan-sim`` and ``make scan-capture`` wrote. On layout
run 10 it took 56 s::

  scan timing: capture_late_inputs fails: changed at 60.000 ns, 20.000 ns after the edge
  scan timing: capture_no_idle_cycle fails: capture pulse at 41160.000 ns comes 35.000 ns after the last scan_en change
  scan timing: capture_clocks_together fails: capture pulse at 41200.000 ns comes 0.000 ns after the last clk pulse
  scan timing: shift_late_inputs fails: scan_in changed at 40.000 ns, 20.000 ns after the edge
  scan timing: fails all 4 bad cases

The late inputs (``+bad_input_time=20``) are the timing of the release 1.1
benches, and every chain still passes in those runs, so only the assertions
catch them. Without the idle cycle (``+bad_idle_cycles=0``) ``clk`` pulses
35 ns after ``scan_en`` falls and ``scan_en`` rises 5 ns after ``pclk``'s
pulse. With ``+bad_pclk_lag=0`` both clocks capture on one edge. The target
itself was seen to fail on a case with a legal input time (``passed, which
it must fail``), on a case whose message does not appear and on an empty
list.

Results on layout run 10
~~~~~~~~~~~~~~~~~~~~~~~~

Both benches ran on the final netlist and DEF of layout run 10 (release 1.1,
built from ``fbba059``, signed off at ``0617eb0``) and on the synthesized
netlist and placement log of the same build, with seed 1. The release 1.1
capture figures come from the old bench, run on the same files in the same
build folder, and equal those in the release build's log. The release 1.1
shift figures come from that log.

==============================  =================  =================
Figure                          Release 1.1 bench  Release 1.2 bench
==============================  =================  =================
Input change after the edge     20 ns              5 ns
``scan_en`` low before capture  20 ns              75 ns
Capture chains passed           16 of 16           16 of 16
Bits compared                   61,656             61,656
Bits changed by the capture     10,007             10,057
Input changes checked           none               5,162
Capture pulses checked          none               8
Shift chains passed             16 of 16           16 of 16
Shift bits checked              33,706             33,706
Shift input changes checked     none               3,070
==============================  =================  =================

``make scan-capture`` took 77 s with the old bench and 74 s with the new
one, both in a fresh folder, and 55 s on a second run. The count of input
changes is the number of times a monitor woke, so a
vector that changes many bits at one time counts once. The bits changed by
the capture differ because the new bench has other processes, which give
its main thread other random numbers from seed 1. In a copy of each bench
outside the repository, with the main thread's generator set to one seed in
both, the two benches gave the same 61,656 bits and the same changed count
on every chain (10,059 in all), so the new timing changed no captured bit on
those four patterns.

Reference point
~~~~~~~~~~~~~~~

The capture constraints count the tester's 10 ns from the registers' mean
clock arrival, not from the clock pin. On layout run 10 that arrival is
1.835 ns after the pin for ``clk`` and 0.347 ns for ``pclk`` at the slow
corner, and 0.811 ns and 0.147 ns at the fast corner (Integration notes, section
Reference arrivals). The window counted from the pin therefore starts 0.147
to 1.835 ns after the edge and ends 10.147 to 11.835 ns after it. A change
5 ns after the pin's edge lies inside it for both clocks at both corners,
with 3.165 ns to spare on the early side and 5.147 ns on the late side. A
change at the pin's edge, which the written procedure allows, would come
before the registers' clock.

The simulation runs without delays (no SDF, specify blocks left out), so the
pin's edge and every register's edge are one instant. The benches show that
the tester's sequence and its fixed 5 ns offset hold the procedure. They
show nothing about the clock tree's insertion delay, the paths from the
input pins, or the tester's own skew, which rest on the capture and shift
constraints in sign-off.

For the integration notes
~~~~~~~~~~~~~~~~~~~~~~~~~

Text for the Scan section, stating the timing that the benches drive:

  The bench's shift and capture tests run on a 40 ns tester cycle that
  starts on the ideal rising edge of both clock ports, and every input,
  ``scan_en`` included, changes 5 ns after that edge, with the outputs read
  35 ns after it. After the last shift pulse ``scan_en`` falls, ``clk`` gets
  its capture pulse on the second edge and ``pclk`` on the third,
  ``scan_en`` rises after the fourth and the next shift pulse comes on the
  sixth. The 5 ns lie inside the 10 ns window counted from the registers'
  mean clock arrival for both clocks at both corners.

Not checked
~~~~~~~~~~~

- The order of the two capture pulses is not asserted. A ``pclk`` pulse a
  period before ``clk``'s passes, which the capture constraints allow, since
  they bound both directions alike.
- The resets are not asserted to stay high between the first shift and the
  last unload. They change only in the set-up of this bench.
- Outputs are read 35 ns after the edge, but without delays they settle at
  the edge, so the outputs' side of the procedure is not tested here.
- ``make scan-capture-cases`` needs the file lists of ``make scan-sim`` and
  ``make scan-capture`` from the same build folder. CI and ``make signoff``
  run it after them.
- The bad cases run on the benches' own plusargs. A tester program written
  elsewhere is not checked by them.
