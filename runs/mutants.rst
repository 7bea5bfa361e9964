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
