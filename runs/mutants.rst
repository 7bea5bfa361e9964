Mutation and coverage runs
==========================

First run
---------

The first mutation run took the bench of ``2ebc650`` (five runs) on the RTL of ``ee46beb``, with ``signoff run --only mutants,coverage``. Coverage passed, with 98.1% of lines (1,162 of 1,185) and 96.4% of branches (456 of 473); the saturation arms of the window scaling and of the cross-rate subtraction are among the few not reached. The control-logic draw passed, and the draw over all modules did not:

=================  ======================  =====
draw               caught                  bar
=================  ======================  =====
all modules        21 of 30 (2 replaced)   26
control logic      15 of 20 (1 replaced)   14
=================  ======================  =====

The survivors point at stimulus that the bench never gives:

- Interferer 1 is never enabled, so its subtraction, blanking, window and replica-access logic is unexercised (``elr_interferer.sv``, ``elr_cross_rate.sv`` stage 1).
- Every pulse spacing is 256 samples, equal to the window, so a window that opens late by spacing is never seen (``elr_stacker_slice.sv`` next window position).
- The kernels and windows are smooth pulses, so some carry-save bits of a lane's multiplier never toggle (``elr_corr_lane.sv``).
- The record FIFO never holds five records at once (``elr_record_fifo.sv`` entry 4).
- No stack runs past 16 groups (``group_count[4]``).
- Notch coefficients are never written while a channel runs (the section slot compare).
- The window scaling never saturates negative.

Two survivors are not observable by legal stimulus as far as we can tell: reloading the APB write-data holding register every cycle (the master must hold ``PWDATA`` while the transfer waits) and a kernel SRAM read enable during writes (the capture register loads only after reads).

The run took 17 minutes on six cores.

Second run
----------

The bench of ``509b25f`` gives the stimulus that the first run lacked: a random kernel over all 16 bits of both taps, interferer 1 subtracting from a random replica while about 850 APB reads and writes of its replica run, both interferers in different modes and codes, spacings of 300 to 331 samples, ST_STATE checked at three points, six records held in the FIFO, and all eight notch coefficients rewritten and read back with every section adapting. The five runs also became shorter (34.8 s against 43 s in all).

=================  ======================  =====
draw               caught                  bar
=================  ======================  =====
all modules        26 of 30 (2 replaced)   26
control logic      19 of 20 (2 replaced)   14
=================  ======================  =====

Coverage rose to 98.4% of lines (1,166 of 1,185) and 97.5% of branches (461 of 473). The all-modules draw meets its bar with no margin. Of the survivors, we found no legal stimulus that shows three of them:

- ``elr_apb_slave.sv`` start stuck at 1: the write-data holding register is copied by the core within one ``pclk`` period of the request, while APB3 holds ``PWDATA`` for the whole transfer.
- ``elr_sram_256x32.sv`` read enable during kernel writes: the tap copies load only from reads, and the next read replaces the output first.
- ``elr_notch_bank.sv`` slot compare of section 2: a coefficient write is delayed to a later slot and used one sample later, within the same access, which the interface allows.

Two more need stacks deeper than 16 groups (about 28 s of simulation each) and are not tested: ``group_count`` bit 4 of a station, and negative saturation of the window scaling, which needs at least 32 groups.

The same run also showed a bug for legal settings in a new run, ``span_restart``: a stack that started while the last window of the group before was still open took that window's close as the end of its own first group. The stacker slice was fixed (``5f3ca22``) and the run joined the bench.

Third run
---------

A new run, ``deep_stack``, gives the two deep stacks that the second run left untested. Station 4 stacks 33 groups alone at a GRI of 2,048 with SCALE 0, and ST_STATE is read in group 20. This is the shortest stack that can reach the limit, because 32 groups of full-scale pulses sum to exactly -2^23, which still fits. Its pulses clip at full scale on both half-cycles, so 44 window words of channel 0 and 29 of channel 1 sum below -2^23 and the scaling saturates negative in both. The record is checked against the model as in the other runs. At about 68,000 samples the run takes 28.5 to 31.8 s in sign-off's bench builds, where the six runs of the design's bench take 24.1 s together, and 24.6 s in the simulator with seed 1 and four threads, compile included. It is therefore an extra bench in the sign-off configuration, which keeps it out of the gate-level runs.

The figures come from the ``--only bench,coverage,mutants`` run of the uncommitted tree on top of ``cda3aec``. Before is the design's own bench alone and after includes ``deep_stack``, both from that run's notes and items:

=================  ======================  ======================  =====
draw or measure    before                  after                   bar
=================  ======================  ======================  =====
all modules        26 of 30 (2 replaced)   27 of 30 (2 replaced)   26
control logic      19 of 20 (2 replaced)   20 of 20 (2 replaced)   14
lines              98.4%                   98.7% (1,173 of 1,188)  90%
branches           97.5%                   97.9% (463 of 473)      90%
=================  ======================  ======================  =====

Both survivors are now caught by ``deep_stack``:

- ``group_count`` bit 4 of station 4 stuck at 0: ST_STATE reads ``0x00042`` in group 20, and the stack never completes, so its record never comes.
- Negative saturation of the window scaling stuck off: the record gives ``err -23 amp 35754`` against ``err -305 amp 35674`` from the model.

Both saturation arms of the window scaling are now covered. The run took 16 minutes with four jobs, 968 s of it in the mutants. The survivors 14, 17 and 31 stay, for the reasons given in the second run, and we still know no legal stimulus that shows them.

An extra bench does not count at a release, where the bars are judged on the design's bench alone, so the before column is what a release sees. The new run was not run on the netlists, and only with seed 1.

Fourth run
----------

The three survivors of the third run (14, 17 and 31 of the draw) are still there at ``44340c2``. We looked for a legal input that shows each of them and found none. For each one the RTL shows why, and the reasons follow. The bench of ``b80a195`` adds sixteen APB writes that presetn cuts around the core's take of the request, which covers the reset hazard behind survivor 14 and one more branch of the register file. Neither the RTL nor the draw changed.

Survivor 14, ``elr_apb_slave.sv`` line 66, loads the holding registers (``request_write``, ``request_address`` and ``request_data``) on every ``pclk`` edge instead of only when a transfer starts:

- The core copies them once, on the first ``clk`` edge in its idle state at which its synchronizer shows the request, and does not read them again for that request. The core is always idle when the request rises, because the slave raises a request only after it has seen the acknowledge low.
- The request rises on a ``pclk`` edge. The first ``clk`` edge that samples it comes at most one ``clk`` period later and the copy two edges after that, so the copy is made within 3 x 6.666 = 19.998 ns, before the next ``pclk`` edge at 20 ns. At exactly 150 MHz and 50 MHz the two edges can coincide, and the core then still copies the old value.
- Under APB3 the master holds the address, direction and data from the setup phase until ``apb_pready``, and ``apb_pready`` waits for the core's answer. The bus can therefore change earlier only when presetn abandons the transfer, and the mutant can only take that change at a ``pclk`` edge before the copy, which needs a ``pclk`` period shorter than three ``clk`` periods.

The new writes show this boundary. We made a copy of the slave outside the repository in which the holding registers' ``if (start)`` reads ``if (1'b1)``, as the mutant does. With the bench of ``b80a195`` it fails the ``apb_reset`` run in the simulator at ``+pclk_ns=18`` and ``+pclk_ns=16`` and passes at 20 ns, while the RTL passes at all three periods. This is also how the new writes were seen to fail::

   ERROR at 363819 ns: 0x02d0 holds 0xffffdff3 after an abandoned write, neither 0x0000200a nor 0x0000200c
   BENCH FAIL: 2 errors

Survivor 17, ``elr_sram_256x32.sv`` line 15, ties ``A_REN`` of the kernel SRAM high, so that a write also reads. The kit's model then writes through, and ``A_DOUT`` shows the written word until the next read. ``A_DOUT`` reaches only ``kernel_capture``, which has two readers:

- The tap copies load on ``pipe[5].valid``, each from the read that its own slot made two cycles before. The scheduler grants an APB access only when the slot and pipe stages 0 to 2 are empty, so the last tap copy before a write loads on the edge that makes the write, one edge before the written word can reach the capture register. The next update starts only after ``kernel_done`` and a settling cycle, and each of its tap copies again follows its own read.
- The response of an APB read takes the capture register with ``kernel_done``, when it holds that read's word. A write answers 0 whatever the capture register holds.

No input reaches the written-through word, legal or not. Sign-off's proof does not decide it because it cuts the SRAM out.

Survivor 31, ``elr_notch_bank.sv`` line 142, forces bit 2 of ``slot`` high in the compare ``slot >= 11`` that marks section 2's coefficient in use. Slots 8, 9 and 10 then count as in use too, and a ``NOTCH_COEF`` write to section 2 of either channel that reaches the notch bank in those slots waits until slot 23 instead of loading at once. Slot 23 comes 24 cycles after the sample and the next sample at least 30, so the write still loads between two samples. Only the first sample that uses the value changes, from the current one to the next. The design does the same when the same write reaches the bank in slot 23, which the APB crossing gives when the transfer starts five ``pclk`` cycles later. The interface (Raglan-ELR interface, Where requests meet) states that the write is loaded between two samples but not at which point of the access, and it sets no upper bound on the access. So for every legal input the mutant gives what the design gives for another legal timing of the same transfer, and no check drawn from the specification can fail it.

The figures come from two ``--only bench,coverage,mutants`` runs with four jobs, before at ``44340c2`` and after at ``b80a195``. Each column gives the design's bench alone, then with ``deep_stack``:

=================  ============================================  ============================================  =====
draw or measure    before (``44340c2``)                          after (``b80a195``)                           bar
=================  ============================================  ============================================  =====
all modules        26 of 30, 27 of 30 (2 replaced)               26 of 30, 27 of 30 (2 replaced)               26
control logic      19 of 20, 20 of 20 (2 replaced)               19 of 20, 20 of 20 (2 replaced)               14
lines              98.4%, 98.7% (1,173 of 1,188)                 98.6%, 98.9% (1,175 of 1,188)                 90%
branches           97.5%, 97.9% (463 of 473)                     97.7%, 98.1% (464 of 473)                     90%
six bench runs     25.8 s                                        25.7 s                                        40 s
=================  ============================================  ============================================  =====

The new branch is the register file's withdrawal of a request that falls after the core has loaded it (``elr_regfile.sv`` line 181). The bench, coverage and mutants checks took 145, 186 and 1,240 s before, and 351, 329 and 1,242 s after, on a machine that other runs kept at a load of 16 to 28. For the same reason ``deep_stack`` took 43.6 s and 48.6 s in the mutants' build, against 28.5 to 31.8 s in the third run. In the simulator with seed 1 and four threads, every run of ``b80a195`` passes, including ``deep_stack``.

These points stay open:

- Survivor 14 is equivalent only because the interface gives both clocks as exact frequencies. The margin is 2 ps in the bench and none at the nominal frequencies, so an APB clock a few ppm fast against a slow core clock would open a window in which presetn lets a write take the data of the reset. The interface states no clock tolerance.
- The reasons for all three survivors are arguments from the RTL, not proofs by a tool.
- The bench writes notch coefficients only between samples, so a write during a sample is not checked at all.
- The new writes ran only with seed 1, on the RTL and not on the netlists. At 20 ns eleven of the nineteen abandoned register writes took effect, in the simulator and in Verilator alike.

Draw of the recoded RTL
-----------------------

The lane-control copies of the correlator became packed vectors for the rtl
check (Sign-off's rtl check on the correlator's lane-control copies), and the
control-logic draw moved with them: mutant 107 is set aside by rule and
redrawn, and a new survivor, 111, comes in. In CI's run at ``6328623``
(``--only lock,design,bench,coverage,mutants``, 8 jobs, 760 s for the
mutants) the design's bench alone catches 26 of 30 over all modules and
18 of 20 in control logic, against bars of 26 and 14::

  note: survivor 111 (control): rtl/elr_interferer.sv:275: '!ram_write' stuck at 1 in 'ram_enable && !ram_write', in the logic of u_cross_rate.g_interferer[0].u_interferer.capture_pending

The mutant sets ``capture_pending`` after replica writes as well as reads,
so ``replica_read_data`` also loads the SRAM's output in the cycle after a
write. The SRAM drives ``A_REN`` with ``~write``, and the kit's model updates
``A_DOUT`` only on a read or on a write with ``A_REN`` high, so after a write
the output still holds the word of the last read. Every read is captured in
the cycle after it, so ``replica_read_data`` already holds that word, and
loading it again changes nothing. Only a write before the first read after
power-up loads a different value, the SRAM's undefined output in place of
the register's undefined start, and every use of ``replica_read_data``
follows a read. No input sequence can tell the mutant from the design. This
is an argument from the RTL and the kit's model, not a proof by a tool.

Other clock ratios
------------------

The design's bench drove ``pclk`` at 20 ns, three ``clk`` periods and 2 ps, with its first rising edge fixed at 3.1 ns. The APB-to-core crossing therefore ran at one ratio, and survivor 14 lived on that ratio alone (Fourth run). The specification gives ``pclk`` as asynchronous to ``clk``, so any starting phase is a legal input to the crossing. Other ratios stand in for a clock tolerance, which the specification does not state.

The bench now draws the first rising edge of ``pclk`` from the simulator's seed, anywhere in the first ``pclk`` period to the picosecond, and prints it (``pclk 16.700 ns, first rising edge at 0.640 ns``). ``+pclk_phase_ns`` sets it instead. The draw is made in either case, because the simulator gives all processes one stream of ``$urandom``, and a run repeated with its printed phase then takes the same random stimulus. With seed 1 the six runs at 20 ns start at 9.840 ns instead of 3.1 ns, and ``core_reset`` makes 846 replica accesses instead of 829. Four runs were added to the design's bench, so they also run in CI's source checks and in the gate-level runs:

==================================  =========  ==================  =======
run                                 ``pclk``   first edge, seed 1  seconds
==================================  =========  ==================  =======
``+test=apb_reset +pclk_ns=16.7``   16.7 ns    0.640 ns            1.32
``+test=apb_reset +pclk_ns=18``     18 ns      3.840 ns            1.27
``+test=apb_reset +pclk_ns=21.3``   21.3 ns    4.740 ns            1.16
``+test=workload +pclk_ns=16.7``    16.7 ns    0.640 ns            4.64
==================================  =========  ==================  =======

The seconds are those of sign-off's bench build at ``dbb9a89``, run one after another with seed 1 on a machine at a load of 11. The ten runs took 23.6 s together and the first six 15.2 s, so the bench adds 8.4 s and stays within its 40 s. Only ``apb_reset`` and ``workload`` were added, because they carry most of the APB traffic and ``apb_reset`` also the transfers that presetn abandons. ``workload`` was added once, at the fastest ``pclk``, because it is the longest run on the netlists.

Before the runs were added, a copy of the slave outside the repository with survivor 14's change (``if (start)`` read as ``if (1'b1)``) ran ``apb_reset`` at four periods from seeds 1 to 6. It fails at 16.7 and 18 ns from all twelve starting phases and passes at 20 and 21.3 ns, where the core copies the holding registers before the next ``pclk`` edge. The RTL passes all 24 of these runs, ``workload`` at the four periods from seeds 1 to 3, and the other four runs at the four periods from seed 1.

The new runs were then taken through sign-off's checks, each with its own output folder and four jobs::

   signoff run signoff/raglan_elr.toml --only design,bench --out build/signoff_bench_after -j 4
   signoff run signoff/raglan_elr.toml --only mutants --out build/signoff_mutants -j 4
   signoff run signoff/raglan_elr.toml --only coverage --out build/signoff_coverage -j 4

Survivor 14 now dies in the first new run, which is also how the new runs were seen to fail::

   pclk 16.700 ns, first rising edge at 0.640 ns
   ERROR at 356445 ns: 0x02d0 holds 0xffffdff4 after an abandoned write, neither 0x00001002 nor 0x0000200b

Before is the same checks on an export of ``c724695``, the tree without the new runs, and after is ``dbb9a89``. The draw is the same in both, and only mutant 14 changed its verdict. Each cell gives the design's bench alone, then with ``deep_stack``. The bench seconds of both columns come from the one series at ``dbb9a89`` above:

=================  ==================================  ==================================  =====
draw or measure    before (``c724695``)                after (``dbb9a89``)                 bar
=================  ==================================  ==================================  =====
all modules        26 of 30, 27 of 30 (2 replaced)     27 of 30, 28 of 30 (2 replaced)     26
control logic      18 of 20, 19 of 20 (2 replaced)     18 of 20, 19 of 20 (2 replaced)     14
lines              98.6%, 98.9% (1,175 of 1,188)       98.6%, 98.9% (1,175 of 1,188)       90%
branches           97.7%, 98.1% (464 of 473)           97.7%, 98.1% (464 of 473)           90%
bench runs         6 runs, 15.2 s                      10 runs, 23.6 s                     40 s
=================  ==================================  ==================================  =====

The mutants check took 750 s before and 776 s after. Survivors 17, 31 and 111 stay, with their reasons above. Survivor 28 and control survivor 98 are still caught only by ``deep_stack``. Coverage did not move, because the new runs reach no line or branch that the first six miss.

Sign-off's gate-level runs were taken on copies of the closure layout's netlists (layout run 8, ``7270b60``) with the bench of ``dbb9a89``. All ten runs passed on both netlists from every start, 80 simulations in all. Seeds 1, 2 and 3 give three starting phases of each run, for example 3.840, 0.292 and 4.800 ns at 18 ns. The four new runs took 506 s of simulation against 850 s for the first six, so the check grows by about 60%, and it took 564 s with four jobs. The power check, run on the same copies, takes its activity from ``+test=workload`` at 20 ns and not from the new run at 16.7 ns, and gives 81.39 mW as in the release run. The project's throughput simulation (``make throughput``) also runs ``+test=workload``, in the simulator with its own seed 1, which gives a phase of 3.751 ns. It passed with equal figures on the RTL and the closure layout's netlist.

These points stay open:

- The specification states no clock tolerance. The bench shows the crossing at 16.7, 18, 20 and 21.3 ns, not at every ratio.
- Sign-off's bench and mutants run with seed 1 alone, so there each new run meets the crossing from one starting phase.

Release 1.3 draw
----------------

The patched RTL of release 1.3 changes the draw. The release run on the
ECO's layout left survivors 16, 28, 31 and 32 of the whole draw and 98 and
111 of the control draw (26 of 30 and 18 of 20, above the bars of 26 and
14)::

  note: survivor 16 (all): elr_sram_256x32.sv:19: u_cross_rate.g_interferer[1].u_interferer.u_replica_ram.bypass_word[24] stuck at 0 (Yosys's $xor, pin Y, bit 24 of 32)
  note: survivor 32 (all): elr_corr_lane.sv:46: u_correlator.g_lane[10].u_lane.level2[26] inverted in 'a ^ b ^ c', in the logic of u_correlator.g_lane[10].u_lane.save_sum (Yosys's $xor, pin B, bit 26 of 40)

Two are new:

- Survivor 16 changes a bit of a replica SRAM's bypass word, which is read
  only with ``scan_mode`` at 1. The design's bench keeps ``scan_mode`` at 0,
  as mission mode does. ``make sram-bypass`` checks every bypass bit of the
  eleven SRAMs on the ECO's netlist, each at 0 and at 1.
- Survivor 32 inverts bit 26 of the second operand of lane 10's save sum.
  Every product of that lane is then off by 2^26, so the lane's results are
  wrong. They never reach a port in the design's bench, because the loop
  unit reads the correlation at offsets 48 and 48 + ``LOOP_QOFF`` alone,
  which are lanes 0 and 12 or 13 at the values that the bench writes. Lane
  10 would be seen only with ``LOOP_QOFF`` at 10, 26 or 42.

The design's bench is locked, so survivor 32 gets a unit test of its own.
``make corr-lane`` runs one lane against a model of its registers in the
testbench, with random samples, taps and control sequences, values at the
extremes and passes that drive the accumulator into both limits.
``make corr-lane-cases`` applies survivor 32's edit to a copy of the lane
and requires the testbench to fail::

  corr_lane: accumulator limits reached 2034 times high, 883 times low
  corr_lane: 7989 results checked, 0 failed
  ERROR: tb/corr_lane_tb.sv:131: 139.986 ns: result_out is 000000f8d78c8a4a, expected 000000f8d38c8a4a
  corr_lane: 7989 results checked, 7393 failed
  corr-lane-cases: the inverted save-sum bit fails, as it must

The unit test does not count in sign-off's mutants check, which runs the
design's bench alone, so survivor 32 stays a listed survivor there.
Survivors 28 and 98 are still caught only by ``deep_stack``, and 31 and
111 stay with their reasons above.
